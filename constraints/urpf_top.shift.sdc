source /opt/signoff/sdc.tcl

# CLOCKS
# The tester drives both clocks at 100 MHz on their own ports
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The fakeram and fakeregfile views are typical only, so the macros carry 10% on their delays and checks.
# Their setup and hold checks grow by 10% in both directions, since a smaller check would only help.
set macro_cells [get_lib_cells {*/fakeram7_2048x39 */fakeregfile_64x64}]
set_timing_derate -cell_delay -early 0.90 $macro_cells
set_timing_derate -cell_delay -late 1.10 $macro_cells
set_timing_derate -cell_check -early 1.10 $macro_cells
set_timing_derate -cell_check -late 1.10 $macro_cells

# MODE
# Shift mode holds the scan shift enable high.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# CLK PORTS
# Every port keeps 2 ns outside of the 10 ns shift cycle
set core [at_mean_arrival clk]
set clk_chain_inputs {}
set clk_chain_outputs {}
for { set chain 0 } { $chain < 23 } { incr chain } {
  lappend clk_chain_inputs "scan_in\[$chain\]"
  lappend clk_chain_outputs "scan_out\[$chain\]"
}
set core_inputs [get_ports [concat {rst_n scan_en req*_valid req*_data[*] upd_valid upd_data[*]} $clk_chain_inputs]]
set_input_delay {*}$core -max 2000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set core_outputs [get_ports [concat {vrd*_valid vrd*_data[*] upd_ready} $clk_chain_outputs]]
set_output_delay {*}$core -max 2000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# RING_CLK PORTS
set ring [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_rst_n ring_id[*] ring_in_valid ring_in_data[*] scan_in[23]}]
set_input_delay {*}$ring -max 2000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out_valid ring_out_data[*] scan_out[23]}]
set_output_delay {*}$ring -max 2000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# CLOCK CROSSINGS
# No chain crosses between clk and ring_clk, and the functional crossings go through two-stage
# synchronizers with held payloads, so the two tester clocks are bounded as in functional mode.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks ring_clk] -to [get_clocks clk]

# Hold between the clocks is covered by the synchronizers and the held payloads above
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
