# DERATES
stage_read_derates $::env(URPF_ROOT)/constraints/urpf_top.func.sdc
estimate_parasitics -placement
stage_report_timing 5_0_before_route
