set geometry [top_geometry]
lassign [dict get $geometry core] core_left core_bottom core_right core_top
lassign [dict get $geometry column] column_left column_bottom column_right column_top
lassign [dict get $geometry partition_size] partition_width partition_height
set band_top [dict get $geometry band_top]
set channel [dict get $geometry channel]

# PARTITIONS
# One row on the south side in port order, west to east, all upright with their pins facing the band
set partitions [top_partitions]
foreach inst $partitions origin [dict get $geometry partition_origins] {
  top_place_macro $inst {*}$origin R0
}

# The channels between partitions carry wires alone, so that the port registers stay in the band
foreach origin [lrange [dict get $geometry partition_origins] 0 2] {
  set left [expr { [lindex $origin 0] + $partition_width }]
  top_cut_rows $left $band_top [expr { $left + $channel }] $core_top
}

# UPDATE QUEUE
# Upright against the north edge, one channel west of partition 0, with its pins facing the engine. The
# memories' pins are M4 stubs on the M4 track pitch of 0.048 um from their origin, so a memory stands on
# the 2.16 um grid, which holds both that pitch and the rows. On the row grid alone the pins fell between
# tracks, and detailed routing found no path into the register files (DRT-0255).
set queue [top_instances_of fakeram7_2048x39]
set queue_master [[lindex $queue 0] getMaster]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set queue_width [expr { double([$queue_master getWidth]) / $dbu }]
set queue_height [expr { double([$queue_master getHeight]) / $dbu }]
set queue_x [top_snap_down [expr { $column_right - $channel - $queue_width }] $::top_plan::column_grid]
set queue_y [top_snap_down [expr { $core_top - $queue_height }] $::top_plan::band_grid]
top_place_macro [lindex $queue 0] $queue_x $queue_y R0

# DROP COUNTERS
# Stacked against the west edge from the north, mirrored so that their pins face the flush logic
set counters [top_instances_of fakeregfile_64x64]
set counter_height [expr { double([[[lindex $counters 0] getMaster] getHeight]) / $dbu }]
set counter_gap 2.16
set counter_y $core_top
foreach inst $counters {
  set counter_y [top_snap_down [expr { $counter_y - $counter_height }] $::top_plan::band_grid]
  top_place_macro $inst $core_left $counter_y MY
  set counter_y [expr { $counter_y - $counter_gap }]
}

# SOUTH PINS
# The update stream at the west end, under the column
set update_pins [concat upd_valid [top_bus_bits upd_data 64] upd_ready]
top_pin_row $update_pins south M5 [expr { $column_left + 2 }] [expr { $column_right - 2 }]

# Each port's request and verdict pins under its partition, in the parser's order, spread over the span
# of the partition's own request and verdict pins
set partition_pins [concat req_valid [top_bus_bits req_data 64] [top_bus_bits vrd_data 24] vrd_valid]
foreach inst $partitions port { 0 1 2 3 } {
  set master [$inst getMaster]
  set partition_x [lindex [dict get $geometry partition_origins] $port 0]
  set pin_xs [lmap pin $partition_pins { top_master_pin_x $master $pin }]
  set start [expr { $partition_x + [tcl::mathfunc::min {*}$pin_xs] }]
  set end [expr { $partition_x + [tcl::mathfunc::max {*}$pin_xs] }]
  set port_pins [concat req${port}_valid [top_bus_bits req${port}_data 64] [top_bus_bits vrd${port}_data 24] vrd${port}_valid]
  top_pin_row $port_pins south M5 $start $end
}

# Clock and core reset in the channel between partitions 1 and 2
set centre [expr { [lindex [dict get $geometry partition_origins] 2 0] - $channel / 2 }]
top_place_pin clk south M5 [expr { $centre - 0.48 }]
top_place_pin rst_n south M5 [expr { $centre + 0.48 }]

# WEST PINS
# Ring and scan pins between the band and the lowest counter, the ring first, next to the ring slave
set west_pins [concat ring_clk ring_rst_n [top_bus_bits ring_id 8] ring_in_valid [top_bus_bits ring_in_data 34] \
  ring_out_valid [top_bus_bits ring_out_data 34] scan_en [top_bus_bits scan_in 24] [top_bus_bits scan_out 24]]
top_pin_row $west_pins west M4 [expr { $core_bottom + 2 }] [expr { $counter_y - 2 }]

# SCAN
scan_swap_flops scan_en
