# TOP GEOMETRY
# The block outline follows the hardened partition: four partitions in one row on the south side, a band
# for the port registers under them and a column for the shared logic on the west. All figures are in um.
namespace eval ::top_plan {
  variable channel 10.0          ;# between partitions
  variable band 12.0             ;# port register band under the partitions
  variable margin 1.08           ;# die edge to core edge, four rows
  variable aspect 3.0            ;# block width over height
  variable site_width 0.054
  variable row_height 0.27
  variable column_grid 0.432     ;# common pitch of the sites and the M5 tracks
  variable band_grid 2.16        ;# common pitch of the rows and the M4 and M5 tracks
}

proc top_snap_up { value grid } {
  return [expr { ceil($value / $grid - 1e-9) * $grid }]
}

proc top_snap_down { value grid } {
  return [expr { floor($value / $grid + 1e-9) * $grid }]
}

proc top_round { values } {
  return [lmap value $values { format %.3f $value }]
}

proc top_partition_master { } {
  foreach lib [[ord::get_db] getLibs] {
    set master [$lib findMaster urpf_lookup]
    if { $master != "NULL" } {
      return $master
    }
  }
  utl::error FLW 40 "no view of urpf_lookup is loaded"
}

proc top_partition_size { } {
  set master [top_partition_master]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr { double([$master getWidth]) / $dbu }] [expr { double([$master getHeight]) / $dbu }]]
}

# Die and core boxes, partition origins and the west column, as a dict
proc top_geometry { } {
  lassign [top_partition_size] width height
  set margin $::top_plan::margin
  set band [top_snap_up $::top_plan::band $::top_plan::band_grid]
  set core_height [top_snap_up [expr { $band + $height }] $::top_plan::row_height]
  set die_height [expr { $core_height + 2 * $margin }]
  set die_width [top_snap_down [expr { $::top_plan::aspect * $die_height }] $::top_plan::site_width]
  set core_right [expr { $die_width - $margin }]
  set core_top [expr { $margin + $core_height }]

  # Partition P serves port P, west to east, with partition 3 flush with the east core edge
  set pitch [top_snap_up [expr { $width + $::top_plan::channel }] $::top_plan::column_grid]
  set first [top_snap_down [expr { $core_right - $width - 3 * $pitch }] $::top_plan::column_grid]
  set origins {}
  for { set port 0 } { $port < 4 } { incr port } {
    lappend origins [list [expr { $first + $port * $pitch }] [expr { $margin + $band }]]
  }

  return [dict create \
    die [top_round [list 0 0 $die_width $die_height]] \
    core [top_round [list $margin $margin $core_right $core_top]] \
    partition_size [list $width $height] \
    partition_origins $origins \
    channel [expr { $pitch - $width }] \
    band_top [expr { $margin + $band }] \
    column [top_round [list $margin $margin $first $core_top]]]
}

# PARTITION PORT NUMBER
# port_id is tied at the top, so the tie cells on an instance's port_id pins give the port it serves
proc top_partition_port { inst } {
  set port 0
  foreach bit { 0 1 } {
    set net [[$inst findITerm "port_id\[$bit\]"] getNet]
    if { $net == "NULL" } {
      utl::error FLW 41 "[$inst getName] has no port_id\[$bit\] net"
    }
    set value ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [[$iterm getInst] getMaster]
        if { [string match TIEHI* [$driver getName]] } {
          set value 1
        } elseif { [string match TIELO* [$driver getName]] } {
          set value 0
        }
      }
    }
    if { $value == "" } {
      utl::error FLW 42 "port_id\[$bit\] of [$inst getName] is not tied"
    }
    set port [expr { $port | ($value << $bit) }]
  }
  return $port
}

# The partition instances as a list indexed by port
proc top_partitions { } {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == "urpf_lookup" } {
      set port [top_partition_port $inst]
      if { [dict exists $found $port] } {
        utl::error FLW 43 "two partitions serve port $port"
      }
      dict set found $port $inst
    }
  }
  if { [dict size $found] != 4 } {
    utl::error FLW 44 "found [dict size $found] partitions, expected 4"
  }
  return [lmap port { 0 1 2 3 } { dict get $found $port }]
}

# Instances of one master
proc top_instances_of { master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master_name } {
      lappend found $inst
    }
  }
  return [lsort -command { apply { { a b } { string compare [$a getName] [$b getName] } } } $found]
}

proc top_place_macro { inst x y orientation } {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  $inst setOrient $orientation
  $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  $inst setPlacementStatus FIRM
}

# Removes the rows over a box, so that neither taps nor cells go there
proc top_cut_rows { x1 y1 x2 y2 } {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set left [expr { round($x1 * $dbu) }]
  set right [expr { round($x2 * $dbu) }]
  set bottom [expr { round($y1 * $dbu) }]
  set top [expr { round($y2 * $dbu) }]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box yMin] < $bottom || [$box yMax] > $top || [$box xMax] <= $left || [$box xMin] >= $right } {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    lassign [$row getOrigin] origin_x origin_y
    set row_right [$box xMax]
    odb::dbRow_destroy $row
    set west_sites [expr { ($left - $origin_x) / $site_width }]
    if { $west_sites > 0 } {
      odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $west_sites $site_width
    }
    set east_x [expr { $origin_x + int(ceil(double($right - $origin_x) / $site_width)) * $site_width }]
    set east_sites [expr { ($row_right - $east_x) / $site_width }]
    if { $east_sites > 0 } {
      odb::dbRow_create $block ${name}_east $site $east_x $origin_y $orient HORIZONTAL $east_sites $site_width
    }
  }
}

# Centre x of a pin of a master, in um from the master's origin
proc top_master_pin_x { master pin_name } {
  set mterm [$master findMTerm $pin_name]
  if { $mterm == "NULL" } {
    utl::error FLW 45 "[$master getName] has no pin $pin_name"
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set box [$mterm getBBox]
  return [expr { double([$box xMin] + [$box xMax]) / 2 / $dbu }]
}

# Bits of a bus port, lowest first
proc top_bus_bits { name width } {
  set bits {}
  for { set bit 0 } { $bit < $width } { incr bit } {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Places block pins, in the given order, along one edge from start to end (um)
proc top_pin_row { pins edge layer start end } {
  set count [llength $pins]
  set step [expr { $count > 1 ? ($end - $start) / ($count - 1) : 0 }]
  set position $start
  foreach pin $pins {
    top_place_pin $pin $edge $layer $position
    set position [expr { $position + $step }]
  }
}

proc top_place_pin { pin edge layer position } {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set die [[ord::get_db_block] getDieArea]
  set width [expr { double([[[ord::get_db_tech] findLayer $layer] getWidth]) / $dbu }]
  switch $edge {
    south { set location [list $position [expr { double([$die yMin]) / $dbu }]]; set size [list $width 0.24] }
    west { set location [list [expr { double([$die xMin]) / $dbu }] $position]; set size [list 0.24 $width] }
    default { utl::error FLW 46 "no pins on the $edge edge" }
  }
  place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
}
