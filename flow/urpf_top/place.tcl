# SCAN CHAINS
# Seven chains on clk and one on ring_clk, stitched by location on the legal placement. The partitions'
# chains 0 to 15 pass straight through to their own ports.
set chain_report $::env(REPORTS_DIR)/scan_chains.txt
set out [open $chain_report w]
puts $out "chain clock length first last wire_um"
close $out
top_scan_stitch clk 16 7 $chain_report
top_scan_stitch ring_clk 23 1 $chain_report

# REPAIR
# The chains add loads, and the partition chains and the table buses cross the die from the west column,
# so slew and setup are repaired on the legal placement before the tree
estimate_parasitics -placement
repair_design_helper
repair_timing_helper -setup
detailed_placement
estimate_parasitics -placement

# SUPPLIES
# Buffers added since the grid was built join VDD and VSS here
global_connect
