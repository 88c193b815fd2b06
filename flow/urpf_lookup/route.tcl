# DERATES
stage_read_derates $::env(URPF_ROOT)/constraints/urpf_lookup.func.sdc
estimate_parasitics -placement
stage_report_timing 5_0_before_route
