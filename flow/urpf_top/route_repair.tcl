# HOLD REPAIR
# The stock repair after global routing keeps new buffers to 20% of the instances, which the tree's hold
# buffers already exceed, so it runs again here with the room that the tree stage had
unset_dont_use [get_lib_cells */HB*]
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 60 -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold.rpt
global_connect
estimate_parasitics -global_routing
top_clock_balance 5_1_grt_balance
stage_report_timing 5_1_grt
