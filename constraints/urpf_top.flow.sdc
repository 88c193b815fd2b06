source [file join $::env(URPF_ROOT) constraints urpf_top.func.sdc]

# SCAN ENABLE
# The flow leaves scan_en free, so that placement, the tree and hold repair see the shift paths at the
# functional clock. It is quasi-static in both modes, so it gets no outside delay and its tree has the cycle.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core -max 0 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# MEMORY HOLD MARGIN
# The memories' views have a flat hold of the same kind as the partition's SRAMs, where sign-off reads up
# to 21.4 ps less hold than the placement estimate, so the flow repairs their inputs with 15 ps more hold
# uncertainty than the other ends.
set_clock_uncertainty -hold 25 [get_pins -hierarchical {*u_macro/clk *u_macro/rclk *u_macro/wclk}]
