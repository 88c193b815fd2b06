# MACRO QUERY
proc fp_find_macro { master pattern } {
  # The one instance of master whose full name matches the regular expression
  set block [ord::get_db_block]
  set found {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq $master && [regexp -- $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    set names [lmap inst $found { $inst getName }]
    utl::error FLW 30 "$master matching {$pattern}: [llength $found] instances, one expected ($names)"
  }
  return [lindex $found 0]
}

proc fp_check_all_macros { insts } {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] && [lsearch -exact $insts $inst] < 0 } {
      utl::error FLW 31 "macro [$inst getName] has no place in the plan"
    }
  }
}

# MACRO PLACEMENT
proc fp_um { value } {
  return [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

proc fp_core { } {
  # Core box in um: x0 y0 x1 y1
  set core [[ord::get_db_block] getCoreArea]
  return [list [fp_um [$core xMin]] [fp_um [$core yMin]] [fp_um [$core xMax]] [fp_um [$core yMax]]]
}

proc fp_size { inst } {
  set master [$inst getMaster]
  return [list [fp_um [$master getWidth]] [fp_um [$master getHeight]]]
}

proc fp_place { inst x y orientation } {
  # x y is the lower-left corner of the placed macro. place_macro moves it onto the track grid, which can
  # push it past the core edge, so it is stepped back inside by one M4 pitch at a time.
  set pitch 0.048
  lassign [fp_core] x0 y0 x1 y1
  for { set step 0 } { $step < 4 } { incr step } {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    set box [$inst getBBox]
    set dx 0.0
    set dy 0.0
    if { [fp_um [$box xMax]] > $x1 } {
      set dx [expr { -$pitch }]
    } elseif { [fp_um [$box xMin]] < $x0 } {
      set dx $pitch
    }
    if { [fp_um [$box yMax]] > $y1 } {
      set dy [expr { -$pitch }]
    } elseif { [fp_um [$box yMin]] < $y0 } {
      set dy $pitch
    }
    if { $dx == 0.0 && $dy == 0.0 } {
      $inst setPlacementStatus FIRM
      return
    }
    set x [expr { $x + $dx }]
    set y [expr { $y + $dy }]
    $inst setPlacementStatus UNPLACED
  }
  utl::error FLW 34 "[$inst getName] stays outside the core after snapping"
}

proc fp_pin_edge { inst } {
  # The side of the placed macro that its signal pins lie on
  set box [$inst getBBox]
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] ne "SIGNAL" } {
      continue
    }
    set shape [$iterm getBBox]
    set sum [expr { $sum + ([$shape xMin] + [$shape xMax]) / 2.0 }]
    incr count
  }
  set middle [expr { $sum / $count }]
  set center [expr { ([$box xMin] + [$box xMax]) / 2.0 }]
  return [expr { $middle < $center ? "west" : "east" }]
}

# HOLD BUFFER ROOM
# Every fakeram input needs a few hold buffers at every corner, and they can only sit near the pin edge.
# A soft blockage keeps global placement out of a strip that is sized for them, and lets repair use it.
proc fp_hold_strip { inst buffers_per_input buffer_master fill } {
  set block [ord::get_db_block]
  set buffer [[ord::get_db] findMaster $buffer_master]
  set buffer_area [expr { [fp_um [$buffer getWidth]] * [fp_um [$buffer getHeight]] }]
  set inputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if { [$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" } {
      incr inputs
    }
  }
  set box [$inst getBBox]
  set edge_length [fp_um [expr { [$box yMax] - [$box yMin] }]]
  set width [expr { $inputs * $buffers_per_input * $buffer_area / ($edge_length * $fill) }]
  set width [expr { max(1.0, ceil($width * 10.0) / 10.0) }]
  set dbu [$block getDbUnitsPerMicron]
  set span [expr { round($width * $dbu) }]
  if { [fp_pin_edge $inst] eq "east" } {
    set x0 [$box xMax]
    set x1 [expr { [$box xMax] + $span }]
  } else {
    set x0 [expr { [$box xMin] - $span }]
    set x1 [$box xMin]
  }
  set blockage [odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]]
  $blockage setSoft
  utl::info FLW 32 [format "%s: %d inputs, hold strip %.1f um on its %s edge" \
    [$inst getName] $inputs $width [fp_pin_edge $inst]]
  return $width
}

# PINS
proc fp_place_pins_south { pins layer_name x_start x_end } {
  # Pins in the listed order, west to east, evenly spread between x_start and x_end on the layer's tracks
  set block [ord::get_db_block]
  set tech_layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $tech_layer]
  set xs [$grid getGridX]
  set dbu [$block getDbUnitsPerMicron]
  set start [expr { round($x_start * $dbu) }]
  set end [expr { round($x_end * $dbu) }]
  set usable {}
  foreach x [lsort -integer $xs] {
    if { $x >= $start && $x <= $end } {
      lappend usable $x
    }
  }
  set count [llength $pins]
  if { [llength $usable] < 2 * $count } {
    utl::error FLW 40 "[llength $usable] $layer_name tracks for $count pins"
  }
  set step [expr { [llength $usable] / $count }]
  set width [fp_um [$tech_layer getWidth]]
  set length [expr { max(4 * $width, [$tech_layer getArea] / $width) }]
  set die_bottom [fp_um [[$block getDieArea] yMin]]
  set index [expr { $step / 2 }]
  foreach pin $pins {
    set x [fp_um [lindex $usable $index]]
    place_pin -pin_name $pin -layer $layer_name -location [list $x [expr { $die_bottom + $length / 2 }]] \
      -pin_size [list $width $length]
    incr index $step
  }
  utl::info FLW 41 [format "%d pins on %s along the south edge from %.2f to %.2f um, every %d tracks" \
    $count $layer_name $x_start $x_end $step]
}

proc fp_bus { name low high } {
  set bits {}
  for { set bit $low } { $bit <= $high } { incr bit } {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# REPORT
proc fp_report_utilization { report } {
  # Standard-cell area plus macro area over core area, as the floorplan target counts it
  set block [ord::get_db_block]
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr { [fp_um [$master getWidth]] * [fp_um [$master getHeight]] }]
    if { [$master isBlock] } {
      set macros [expr { $macros + $area }]
    } elseif { ![$master isEndCap] && [$master getType] ne "CORE_WELLTAP" } {
      set cells [expr { $cells + $area }]
    }
  }
  lassign [fp_core] x0 y0 x1 y1
  set width [expr { $x1 - $x0 }]
  set height [expr { $y1 - $y0 }]
  set out [open $report w]
  puts $out [format "core_width_um %.3f" $width]
  puts $out [format "core_height_um %.3f" $height]
  puts $out [format "aspect_height_to_width %.3f" [expr { $height / $width }]]
  puts $out [format "cell_area_um2 %.1f" $cells]
  puts $out [format "macro_area_um2 %.1f" $macros]
  puts $out [format "utilization_pct %.2f" [expr { 100.0 * ($cells + $macros) / ($width * $height) }]]
  close $out
  utl::info FLW 50 [format "core %.2f x %.2f um, cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
    $width $height $cells $macros [expr { 100.0 * ($cells + $macros) / ($width * $height) }]]
}
