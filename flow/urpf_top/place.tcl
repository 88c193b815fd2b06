# SCAN CHAINS
# Seven chains on clk and one on ring_clk, stitched by location on the legal placement. Chains 0 to 15
# are the partitions' own, with a top flop at each end next to the west pins.
set chain_report $::env(REPORTS_DIR)/scan_chains.txt
set out [open $chain_report w]
puts $out "chain clock length first last wire_um"
close $out
top_scan_stitch clk 16 7 $chain_report
top_scan_stitch ring_clk 23 1 $chain_report
top_scan_partition_ends [top_partitions] $chain_report

# REPAIR
# The chains add loads, and the partition chains and the table buses cross the die from the west column,
# so slew and setup are repaired on the legal placement before the tree. Hold waits for the tree, since
# on ideal clocks it would be judged against arrivals that the tree does not give. The partition views
# give their pins no slew limit, so a wire into a partition is repeated only by its length: every net is
# split at 150 um, which keeps the slew at a partition pin under the cells' 320 ps.
estimate_parasitics -placement
repair_design -max_wire_length 150 -verbose
repair_timing_helper -setup
detailed_placement
estimate_parasitics -placement

# SUPPLIES
# Buffers added since the grid was built join VDD and VSS here
global_connect
