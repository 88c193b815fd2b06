source [file join $::env(URPF_ROOT) constraints urpf_top.func.sdc]

# SCAN ENABLE
# The flow leaves scan_en free, so that placement, the tree and hold repair see the shift paths at the
# functional clock. It is quasi-static in both modes, so it gets no outside delay and its tree has the cycle.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core -max 0 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
