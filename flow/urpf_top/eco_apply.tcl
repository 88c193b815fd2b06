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
# Registers are not swapped: a faster clock-to-output shortens every scan hop that they launch, and the
# hops have no margin for it (release11-run-1: counter_row[2] swapped to SLVT missed hold at FF by 0.6 ps
# on its hop into a counter's scan input).
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
# Hold buffers are not swapped either. The flow's dont_use list holds every HB cell, so the swap took
# HB4xp67_ASAP7_75t_R for BUFx4_ASAP7_75t_SL, a cell of another footprint (run record release12-run-1).
set kept [concat [all_registers -cells] [get_cells -quiet hold*]]
set_dont_touch $kept
global_route -start_incremental
repair_timing -setup -setup_margin 10 -sequence vt_swap -skip_last_gasp -verbose
unset_dont_touch $kept
set swaps {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set old [dict get $masters [$inst getName]]
  if { $master eq $old } {
    continue
  }
  if { [regsub {_ASAP7_75t_(L|R|SL)$} $old ""] ne [regsub {_ASAP7_75t_(L|R|SL)$} $master ""] } {
    utl::error FLW 118 "ECO: [$inst getName] changed from $old to $master, not a threshold swap"
  }
  lappend swaps [list [$inst getName] $master]
}
set stream [open $::env(RESULTS_DIR)/5_4_eco_swaps.txt w]
puts $stream [join $swaps \n]
close $stream
utl::info FLW 120 "ECO: [llength $swaps] threshold swaps"
read_spef -corner slow $::env(RESULTS_DIR)/5_eco_after.spef
read_spef -corner fast $::env(RESULTS_DIR)/5_eco_after.spef
stage_report_timing 5_eco_swapped
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc

# THE SWAPS ON THE ROUTED DATABASE
# The resizer's swaps under the incremental router remove the wires of every net on a swapped cell
# (release11-run-1: the 73 nets on its 27 swapped cells were open). So the routed database is read again
# into a database of its own, and the swaps are made there by plain master swaps, which keep every wire.
# Each swap must keep the pins' shapes, and no net may lose its wire.
proc eco_wired { block } {
  set count 0
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
      incr count
    }
  }
  return $count
}
proc eco_pin_shapes { master } {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}
set routed [odb::dbDatabase_create]
odb::read_db $routed $::env(RESULTS_DIR)/5_4_eco.odb
set routed_block [[$routed getChip] getBlock]
set wired [eco_wired $routed_block]
foreach swap $swaps {
  lassign $swap name master_name
  set inst [$routed_block findInst $name]
  set master [$routed findMaster $master_name]
  if { $inst eq "NULL" || $master eq "NULL" } {
    utl::error FLW 121 "ECO: swap $name to $master_name not found in the routed database"
  }
  if { [eco_pin_shapes [$inst getMaster]] ne [eco_pin_shapes $master] } {
    utl::error FLW 122 "ECO: [[$inst getMaster] getName] and $master_name differ in their pins' shapes"
  }
  if { ![$inst swapMaster $master] } {
    utl::error FLW 123 "ECO: swap of $name to $master_name refused"
  }
}
if { [eco_wired $routed_block] != $wired } {
  utl::error FLW 124 "ECO: [expr { $wired - [eco_wired $routed_block] }] nets lost their wires in the swaps"
}
utl::info FLW 125 "ECO: [llength $swaps] swaps made on the routed database, $wired nets keep their wires"
odb::write_db $routed $::env(RESULTS_DIR)/5_route.odb
close [open $::env(RESULTS_DIR)/5_5_eco_apply.done w]
