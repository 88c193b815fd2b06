# PORT BUDGETS ON THE TREE
# With the tree built, at_mean_arrival puts every port budget against the registers' mean clock arrival,
# so the constraints are read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(URPF_ROOT)/constraints/urpf_top.flow.sdc
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
