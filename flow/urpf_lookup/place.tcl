# SCAN CHAINS
# Four chains on clk, stitched by location on the legal placement
scan_stitch scan_in scan_out 4 $::env(REPORTS_DIR)/scan_chains.txt
estimate_parasitics -placement

# REPAIR
# The chains add loads and long shift wires, so slew and setup are repaired again before the tree
repair_design_helper
repair_timing_helper -setup
detailed_placement
optimize_mirroring
estimate_parasitics -placement

# SUPPLIES
# Buffers added since the grid was built join VDD and VSS here
global_connect
