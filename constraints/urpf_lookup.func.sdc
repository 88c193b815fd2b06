source /opt/signoff/sdc.tcl

# CLOCK
create_clock -name clk -period 1000 [get_ports clk]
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
# Functional mode holds the scan shift enable low.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set data_inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_load 4 [all_outputs]

# PORT BUDGETS
# Every port is registered here and again in the top, so each side of the top's wire gets 600 ps of the
# 1000 ps cycle as outside delay. That leaves this partition 400 ps from port to register, and the top its
# retiming register plus about 400 ps of wire and repeaters across the south band.
set outside [at_mean_arrival clk]

# reset and static straps
set_input_delay {*}$outside -max 600 [get_ports {rst_n port_id[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n port_id[*]}]

# request
set_input_delay {*}$outside -max 600 [get_ports {req_valid req_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {req_valid req_data[*]}]

# verdict and drop events
set verdict_ports [get_ports {vrd_valid vrd_data[*] drop_valid drop_iif[*] err_foreign err_entry evt_forced}]
set_output_delay {*}$outside -max 600 $verdict_ports
set_output_delay {*}$outside -min 0 $verdict_ports

# configuration
set_input_delay {*}$outside -max 600 [get_ports {cfg_enable cfg_wait_limit[*]}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_enable cfg_wait_limit[*]}]

# table updates
set table_inputs [get_ports {tbl_valid tbl_mem[*] tbl_row[*] tbl_chunk[*] tbl_data[*] tbl_commit tbl_mask[*]}]
set_input_delay {*}$outside -max 600 $table_inputs
set_input_delay {*}$outside -min 0 $table_inputs
set_output_delay {*}$outside -max 600 [get_ports tbl_done]
set_output_delay {*}$outside -min 0 [get_ports tbl_done]

# scan chain ends
set_input_delay {*}$outside -max 600 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 600 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
