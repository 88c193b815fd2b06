# MACRO CLOCK PINS
ct_attach_macro_clocks BUFx24_ASAP7_75t_L

# SCAN OUTPUT BUFFERS
stage_buffer_outputs scan_out* BUFx4_ASAP7_75t_L

# PORT BUDGETS ON THE TREE
# With the tree built, at_mean_arrival puts each port budget against the registers' mean clock arrival,
# so the constraints are read again before timing repair
set ::clock_tree_built 1
read_sdc $::env(URPF_ROOT)/constraints/urpf_lookup.flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
ct_report_macro_clock_slew
stage_report_timing 4_cts_tree

# REPAIR
# Every fakeram input and every shift path needs hold delay at the fast corner, more than the stock
# 20% buffer budget holds. The HB delay cells, barred by the platform's xp pattern, give that delay in
# fewer cells.
unset_dont_use [get_lib_cells */HB*]
repair_timing_helper -max_buffer_percent 60
detailed_placement
estimate_parasitics -placement
global_connect
stage_report_timing 4_cts
