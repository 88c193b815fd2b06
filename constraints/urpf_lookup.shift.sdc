source /opt/signoff/sdc.tcl

# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The fakeram views are typical only, so the macros carry 10% on their delays and checks.
set macro_cells [get_lib_cells {*/fakeram7_256x32 */fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -cell_delay -early 0.90 $macro_cells
set_timing_derate -cell_delay -late 1.10 $macro_cells
# Their setup and hold checks grow by 10% in both directions, since a smaller check would only help.
set_timing_derate -cell_check -early 1.10 $macro_cells
set_timing_derate -cell_check -late 1.10 $macro_cells

# MODE
# Shift mode holds the scan shift enable high.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set data_inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_load 4 [all_outputs]

# PORT BUDGETS
# Shift runs at 100 MHz. Scan ports keep 4 ns outside, enough for the top's chain wiring from its west
# pins, and every other port keeps the functional share of 60% of the period.
set outside [at_mean_arrival clk]

# scan chain ends
set_input_delay {*}$outside -max 4000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# functional inputs
set functional_inputs [get_ports {rst_n port_id[*] req_valid req_data[*] cfg_enable cfg_wait_limit[*] tbl_valid tbl_mem[*] tbl_row[*] tbl_chunk[*] tbl_data[*] tbl_commit tbl_mask[*]}]
set_input_delay {*}$outside -max 6000 $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs

# functional outputs
set functional_outputs [get_ports {vrd_valid vrd_data[*] drop_valid drop_iif[*] err_foreign err_entry evt_forced tbl_done}]
set_output_delay {*}$outside -max 6000 $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs
