source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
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
# Functional mode holds the scan shift enable low.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports {ring_out_valid ring_out_data[*]}]

# CLK PORTS
set core [at_mean_arrival clk]

# requests and verdicts
set_input_delay {*}$core -max 400 [get_ports {req*_valid req*_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {req*_valid req*_data[*]}]
set_output_delay {*}$core -max 450 [get_ports {vrd*_valid vrd*_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {vrd*_valid vrd*_data[*]}]

# update stream
set_input_delay {*}$core -max 500 [get_ports {upd_valid upd_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {upd_valid upd_data[*]}]
set_output_delay {*}$core -max 500 [get_ports upd_ready]
set_output_delay {*}$core -min 0 [get_ports upd_ready]

# reset, scan enable and the clk chains (partitions 0 to 15, top 16 to 22)
set clk_chain_inputs {}
set clk_chain_outputs {}
for { set chain 0 } { $chain < 23 } { incr chain } {
  lappend clk_chain_inputs "scan_in\[$chain\]"
  lappend clk_chain_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 500 [get_ports [concat rst_n scan_en $clk_chain_inputs]]
set_input_delay {*}$core -min 0 [get_ports [concat rst_n scan_en $clk_chain_inputs]]
set_output_delay {*}$core -max 500 [get_ports $clk_chain_outputs]
set_output_delay {*}$core -min 0 [get_ports $clk_chain_outputs]

# RING_CLK PORTS
set ring [at_mean_arrival ring_clk]

# ring flits, ring reset and the node number strap
set ring_inputs [get_ports {ring_rst_n ring_id[*] ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring -max 2000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 2000 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# ring chain
set_input_delay {*}$ring -max 500 [get_ports {scan_in[23]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[23]}]
set_output_delay {*}$ring -max 500 [get_ports {scan_out[23]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[23]}]

# CLOCK CROSSINGS
# clk and ring_clk are asynchronous. Every crossing is a request or acknowledge flag through a two-stage
# synchronizer, or a payload that is loaded with its flag and held until the other side has answered, so
# setup and hold between the clocks have no meaning. One core period bounds the flag and payload wires: a
# payload is taken at least one destination cycle after its flag reached the first synchronizer stage.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks ring_clk] -to [get_clocks clk]

# Hold between asynchronous clocks is covered by the synchronizers and the held payload above
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
