source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_4_eco.sdc

source $::env(FASTROUTE_TCL)
stage_read_derates $::env(URPF_ROOT)/constraints/urpf_top.func.sdc
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
read_spef -corner slow $::env(RESULTS_DIR)/5_eco_after.spef
read_spef -corner fast $::env(RESULTS_DIR)/5_eco_after.spef

# THRESHOLD SWAPS
# Routing every wire again moves setup slack by several ps. The last misses are closed by threshold swaps
# alone, which keep each cell's layout, so no wire changes. They are chosen on the ECO's extracted routes
# in a session of their own: in the ECO's session, after its edits and extraction, the resizer stopped
# with EST-0104 (inconsistent parasitics state). The incremental router is started only because the
# resizer's cell swaps reach it, which crashed without it. The swaps aim 10 ps above zero, since release
# 1.1 keeps the top's setup margin of +7.0 ps at sign-off.
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_timing -setup -setup_margin 10 -sequence vt_swap -skip_last_gasp -verbose
set swaps [open $::env(RESULTS_DIR)/5_4_eco_swaps.txt w]
set count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set old [dict get $masters [$inst getName]]
  if { $master eq $old } {
    continue
  }
  if { [regsub {_ASAP7_75t_(L|R|SL)$} $old ""] ne [regsub {_ASAP7_75t_(L|R|SL)$} $master ""] } {
    utl::error FLW 118 "ECO: [$inst getName] changed from $old to $master, not a threshold swap"
  }
  puts $swaps [list [$inst getName] $master]
  incr count
}
close $swaps
utl::info FLW 120 "ECO: $count threshold swaps"
read_spef -corner slow $::env(RESULTS_DIR)/5_eco_after.spef
read_spef -corner fast $::env(RESULTS_DIR)/5_eco_after.spef
stage_report_timing 5_eco_swapped

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
close [open $::env(RESULTS_DIR)/5_5_eco_apply.done w]
