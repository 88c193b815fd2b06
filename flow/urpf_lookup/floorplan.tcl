set block [ord::get_db_block]

# OUTLINE
# Core size comes from CORE_UTILIZATION and CORE_ASPECT_RATIO over the synthesized area, before scan
fp_report_utilization $::env(REPORTS_DIR)/floorplan_size.txt

# SCAN FLOPS
scan_swap_flops scan_en

# MACROS
# Role, master and instance name of each macro, placed in the order that a walk reads them
set west_column {
  level2_b fakeram_256x64 {level\W*2\W.*bank_?b\.u_macro$}
  level2_a fakeram_256x64 {level\W*2\W.*bank_?a\.u_macro$}
  level1_b fakeram_256x64 {level\W*1\W.*bank_?b\.u_macro$}
  level1_a fakeram_256x64 {level\W*1\W.*bank_?a\.u_macro$}
}
set east_column {
  level3_a fakeram_256x64 {level\W*3\W.*bank_?a\.u_macro$}
  level3_b fakeram_256x64 {level\W*3\W.*bank_?b\.u_macro$}
  level4_a fakeram_256x64 {level\W*4\W.*bank_?a\.u_macro$}
  level4_b fakeram_256x64 {level\W*4\W.*bank_?b\.u_macro$}
}
set centre_stack {
  ecmp fakeram7_64x256 {ecmp\.u_macro$}
  feasible fakeram7_64x256 {feasible\.u_macro$}
}
set level0 [fp_find_macro fakeram7_256x32 {level\W*0\W.*u_macro$}]

lassign [fp_core] core_x0 core_y0 core_x1 core_y1

# Stacked macros stand one M4 pitch apart, since a gap under two row halos holds no row. Abutted, the
# lowest pin of the upper macro lies 0.048 um from the lower macro's M4 obstruction, inside the 0.072 um
# wide-metal spacing, and detailed routing leaves a spacing marker at every joint. The column stands on
# the north edge, and the rows left under it carry the rails that join the column's straps to the rest
# of the grid.
set stack_gap 0.048
set column_height [expr { -$stack_gap }]
foreach { role master pattern } $west_column {
  set column_height [expr { $column_height + [lindex [fp_size [fp_find_macro $master $pattern]] 1] + $stack_gap }]
}
set south_channel [expr { $core_y1 - $core_y0 - $column_height }]
if { $south_channel < 2.5 } {
  utl::error FLW 33 [format "a column of four banks leaves %.2f um of rows under it, 2.5 um needed" $south_channel]
}

# Level 1 and 2 on the west edge, mirrored so that pins face east, with level 1 at the south end
set placed [list $level0]
set y $core_y1
foreach { role master pattern } $west_column {
  set inst [fp_find_macro $master $pattern]
  lassign [fp_size $inst] width height
  set y [expr { $y - $height }]
  fp_place $inst $core_x0 $y MY
  set y [expr { [fp_um [[$inst getBBox] yMin]] - $stack_gap }]
  set west_edge [expr { $core_x0 + $width }]
  lappend placed $inst
}

# Level 3 and 4 on the east edge, pins facing west, with level 3 at the north end
set y $core_y1
foreach { role master pattern } $east_column {
  set inst [fp_find_macro $master $pattern]
  lassign [fp_size $inst] width height
  set y [expr { $y - $height }]
  set east_edge [expr { $core_x1 - $width }]
  fp_place $inst $east_edge $y R0
  set y [expr { [fp_um [[$inst getBBox] yMin]] - $stack_gap }]
  lappend placed $inst
}

# ECMP and feasible masks stacked in the centre from the north edge, pins facing east to the mask select,
# which sits between them and the level 4 pair
set y $core_y1
foreach { role master pattern } $centre_stack {
  set inst [fp_find_macro $master $pattern]
  lassign [fp_size $inst] width height
  set y [expr { $y - $height }]
  set x [expr { ($core_x0 + $core_x1 - $width) / 2 }]
  fp_place $inst $x $y MY
  set y [expr { [fp_um [[$inst getBBox] yMin]] - $stack_gap }]
  set stack_x $x
  lappend placed $inst
}

# Level 0 in the centre above the south band that holds the input registers, pins facing west to level 1
set south_band 12.0
fp_place $level0 $stack_x [expr { $core_y0 + $south_band }] R0

fp_check_all_macros $placed

# HOLD BUFFER ROOM
foreach inst $placed {
  fp_hold_strip $inst 5 BUFx2_ASAP7_75t_L 0.7
}

# PINS
# South edge, west to east, in the parser's order: request, verdict, then the rest
set south_pins [concat \
  req_valid [fp_bus req_data 0 63] \
  [fp_bus vrd_data 0 23] vrd_valid \
  clk rst_n [fp_bus port_id 0 1] cfg_enable [fp_bus cfg_wait_limit 0 15] \
  drop_valid [fp_bus drop_iif 0 5] err_foreign err_entry evt_forced \
  tbl_valid [fp_bus tbl_mem 0 3] [fp_bus tbl_row 0 7] [fp_bus tbl_chunk 0 2] [fp_bus tbl_data 0 31] \
  tbl_commit [fp_bus tbl_mask 0 10] tbl_done \
  scan_en [fp_bus scan_in 0 3] [fp_bus scan_out 0 3]]

set ports {}
foreach bterm [$block getBTerms] {
  if { [[$bterm getNet] getSigType] eq "SIGNAL" } {
    lappend ports [$bterm getName]
  }
}
if { [lsort $ports] ne [lsort $south_pins] } {
  utl::error FLW 42 "pin list and ports differ: [lsort $ports]"
}

# Pins stay between the macro columns, so that no pin has to route under a macro
fp_place_pins_south $south_pins M3 [expr { $west_edge + 2.0 }] [expr { $east_edge - 2.0 }]

fp_report_utilization $::env(REPORTS_DIR)/floorplan_size_scan.txt
