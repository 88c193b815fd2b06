# MEMORY CLOCK PINS
# Each memory clock pin gets a buffer beside it, fed two tree levels above the nearest registers' leaf
# buffer (the tap's net in the north column), so that the memories are clocked no later than the registers
# that launch their inputs. Fed beside the leaf buffers, as before, the register files' write clocks came
# 53.7 ps after those registers at FF, and their inputs took 581 of the top's 2,065 hold buffers at global
# route; fed two levels higher, 103 of 1,658 (run record top-memory-clock-1).
top_attach_memory_clocks BUFx24_ASAP7_75t_L 2

# SCAN OUTPUT BUFFERS
stage_buffer_outputs scan_out* BUFx4_ASAP7_75t_L

# PORT BUDGETS ON THE TREE
# With the tree built, at_mean_arrival puts every port budget against the registers' mean clock arrival,
# so the constraints are read again before timing repair
set ::clock_tree_built 1
read_sdc $::env(URPF_ROOT)/constraints/urpf_top.flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# GROUP BALANCE
# Every tap, clock gate and partition is delayed to the latest of them at the slow corner
proc top_report_arrivals { when } {
  lassign [top_register_arrival] mean count earliest latest
  utl::info FLW 106 [format "%s: %d top clk registers, clock arrival %.1f to %.1f ps, mean %.1f ps" \
    $when $count $earliest $latest $mean]
}
top_report_arrivals "tree built"
foreach station $::top_trunk::stations {
  set name [lindex $station 0]
  utl::info FLW 108 [format "%s: %.1f ps" $name [get_property [get_pins clkbuf_$name/Y] arrival_max_rise]]
}
set groups [top_trunk_groups]
foreach group $groups {
  utl::info FLW 107 [format "%s: %d pins, %.1f ps" [[lindex $group 0] getName] [llength [lindex $group 1]] \
    [top_group_arrival $group]]
}
top_balance_groups $groups 24.0 6
detailed_placement
estimate_parasitics -placement
top_report_arrivals "groups balanced"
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
