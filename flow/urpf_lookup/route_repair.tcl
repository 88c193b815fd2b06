unset_dont_use [get_lib_cells */HB*]
global_route -start_incremental

# SLEW REPAIR
# Sign-off read 320.2 ps on one buffer input whose slew the global-route estimate put under the cells'
# 320 ps, so slew is repaired here to 10% below the limit
repair_design -slew_margin 10

# HOLD REPAIR
# The stock repair after global routing keeps new buffers to 20% of the instances, which the tree's hold
# buffers already exceed, so it stops with ends still open (RSZ-0064). It runs again here with the room
# that the tree stage had, and with the HB delay cells.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 60 -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold.rpt
global_connect
estimate_parasitics -global_routing
stage_report_timing 5_1_grt
