# PLACED REPORT
# Timing at each corner with wires estimated from placement, with the flow's SDC (scan_en free), then
# the cell counts and the utilization
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# TIMING
# Setup binds at the slow corner and hold at the fast one
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -fields { fanout cap slew } -digits 1
report_checks -path_delay max -scenes slow -group_path_count 40 -format end -digits 1
report_checks -path_delay min -scenes fast -group_path_count 3 -digits 1
check_setup -verbose

# PARTITION CHAIN ENDS
# Each partition chain runs from a top flop next to the west pins to the partition and back
puts "partition chain ends"
report_checks -path_delay max -scenes slow -through [get_pins gen_port*u_lookup/scan_in*] -group_path_count 16 -format end -digits 1
report_checks -path_delay max -scenes slow -through [get_pins gen_port*u_lookup/scan_out*] -group_path_count 16 -format end -digits 1
report_checks -path_delay max -scenes slow -through [get_pins gen_port*u_lookup/scan_in*] -fields { fanout cap slew } -digits 1

# FUNCTIONAL MODE
# With scan_en held low as in the functional SDC, the shift paths drop out
set_case_analysis 0 [get_ports scan_en]
puts "functional mode"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -scenes slow -group_path_count 20 -format end -digits 1
report_checks -path_delay max -scenes slow -group_path_count 3 -fields { fanout cap slew } -digits 1
unset_case_analysis [get_ports scan_en]

# CELLS
set block [ord::get_db_block]
set total 0
set flops 0
set slvt 0
set area 0
set physical 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    continue
  }
  if { [$master getType] in { CORE_WELLTAP ENDCAP } || [string match TAPCELL* [$master getName]] } {
    incr physical
    continue
  }
  incr total
  set area [expr { $area + [$master getWidth] * [$master getHeight] }]
  if { [$master isSequential] } {
    incr flops
  }
  if { [string match *_SL [$master getName]] } {
    incr slvt
  }
}
set dbu [$block getDbUnitsPerMicron]
puts [format "cells %d (flops %d, SLVT %d = %.1f%%), cell area %.0f um2, taps %d" $total $flops $slvt \
  [expr { 100.0 * $slvt / $total }] [expr { double($area) / $dbu / $dbu }] $physical]
report_design_area

# FLOORPLAN
# Where the standard cells sit: the west column, the band under the partitions, and nothing in the channels
set geometry [top_geometry]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set column_right [lindex [dict get $geometry column] 2]
set band_top [dict get $geometry band_top]
set counts [dict create column 0 band 0 channel 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [string match TAPCELL* [$master getName]] } {
    continue
  }
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
  if { $x < $column_right } {
    dict incr counts column
  } elseif { $y < $band_top } {
    dict incr counts band
  } else {
    dict incr counts channel
  }
}
puts "standard cells by region: $counts"
puts "outline [dict get $geometry die], west column [format %.1f [expr { $column_right - [lindex [dict get $geometry column] 0] }]] um wide, band [format %.1f [expr { $band_top - [lindex [dict get $geometry core] 1] }]] um high, channel [format %.2f [dict get $geometry channel]] um"
