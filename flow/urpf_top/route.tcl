# DERATES
stage_read_derates $::env(URPF_ROOT)/constraints/urpf_top.func.sdc
estimate_parasitics -placement
stage_report_timing 5_0_before_route

# FANOUT
# After global routing, slew repair drove up to 103 scan enable pins in the west column from one BUFx24,
# on the global routes' estimate; routed, those pins read 448 ps against the limit of 320 (release11-run-1,
# extracted before the ECO). The dense column's routes have far more resistance than the estimate gives,
# so repairs from here on split every net at TOP_MAX_FANOUT loads. The sign-off constraints set no fanout
# limit.
set_max_fanout $::env(TOP_MAX_FANOUT) [current_design]
