# MEMORY CLOCK PINS
top_attach_memory_clocks BUFx24_ASAP7_75t_L

# PORT BUDGETS ON THE TREE
# With the tree built, at_mean_arrival puts every port budget against the registers' mean clock arrival,
# so the constraints are read again before timing repair
set ::clock_tree_built 1
read_sdc $::env(URPF_ROOT)/constraints/urpf_top.flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# LONG CLOCK WIRES
# The tree builder places branch buffers over the partitions, and legalization moves them into the bands
# up to about 90 um away. In top-route-2 such wires had 44 to 83 ps of delay and slews of 125 to 250 ps,
# and a drop counter path launched 170 ps late missed setup at global route. They are buffered again on
# the legal places, before the partitions are balanced against the tree.
proc top_report_arrivals { when } {
  lassign [top_register_arrival] mean count earliest latest
  utl::info FLW 106 [format "%s: %d top clk registers, clock arrival %.1f to %.1f ps, mean %.1f ps" \
    $when $count $earliest $latest $mean]
}
top_report_arrivals "legalized tree"
repair_clock_nets
detailed_placement
estimate_parasitics -placement
top_report_arrivals "long wires buffered"

# PARTITION CLOCK PINS
# Placed by the arrivals of the built tree at the slow corner. 20 ps is a BUFx24 with a partition pin
# and a short wire as its load.
top_attach_partition_clocks BUFx24_ASAP7_75t_L 20
detailed_placement
estimate_parasitics -placement
top_clock_balance 4_cts_balance
stage_report_timing 4_cts_tree

# REPAIR
# The memory inputs and the shift paths need hold delay at the fast corner, more than the stock 20%
# buffer budget holds. The HB delay cells, barred by the platform's xp pattern, give it in fewer cells.
unset_dont_use [get_lib_cells */HB*]
repair_timing_helper -max_buffer_percent 60
detailed_placement
estimate_parasitics -placement
global_connect
stage_report_timing 4_cts
