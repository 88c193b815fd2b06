source [file join $::env(URPF_ROOT) constraints urpf_lookup.func.sdc]

# SCAN ENABLE
# The flow leaves scan_en free, so that placement, the tree and hold repair see the shift paths at the
# functional clock. It is quasi-static in both modes, so it gets no outside delay and its tree has the cycle.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$outside -max 0 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# SRAM HOLD MARGIN
# Sign-off reads up to 21.4 ps less hold on the SRAM inputs than the placement estimate (run record
# lookup-hold-study-1), so the flow repairs them with 15 ps more hold uncertainty than the other ends.
set_clock_uncertainty -hold 25 [get_pins -hierarchical *u_macro/clk]
