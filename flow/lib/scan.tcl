# SCAN SWAP
# ASAP7's scan_replace finds no twin for the plain flops, so each DFFHQNxN becomes SDFHxN of the same
# threshold flavour. Both invert from D to QN, so the function is unchanged. SE goes to the enable net now
# and SI stays open until the chains are stitched after placement.
proc scan_swap_flops { enable_port } {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if { ![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $name -> drive flavour] } {
      continue
    }
    set twin [$db findMaster "SDFHx${drive}_ASAP7_75t_${flavour}"]
    if { $twin == "NULL" } {
      utl::error FLW 10 "no scan twin for $name"
    }
    # swapMaster wants equal pin lists, so the twin is a new instance on the same nets and name
    set name [$inst getName]
    set nets {}
    foreach pin { CLK D QN } {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    $inst rename "${name}_plain"
    set scan [odb::dbInst_create $block $twin $name]
    foreach { pin net } $nets {
      if { $net != "NULL" } {
        [$scan findITerm $pin] connect $net
      }
    }
    odb::dbInst_destroy $inst
    [$scan findITerm SE] connect $enable_net
    incr swapped
  }
  set left 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![$master isSequential] || [$master isBlock] } {
      continue
    }
    if { ![string match ICG* [$master getName]] && ![string match SDFH* [$master getName]] } {
      utl::warn FLW 12 "[$inst getName] ([$master getName]) is a register without scan"
      incr left
    }
  }
  utl::info FLW 13 "scan swap: $swapped flops to SDFH, $left other registers"
  return $swapped
}

# SCAN ORDER
proc scan_serpentine { items pitch } {
  # Items {x y payload} in rows of the given pitch, west to east and back
  set keyed {}
  foreach item $items {
    lassign $item x y
    set row [expr { $y / $pitch }]
    lappend keyed [list $row [expr { $row % 2 ? -$x : $x }] [lindex $item 2]]
  }
  return [lmap item [lsort -index 0 -integer [lsort -index 1 -integer $keyed]] { lindex $item 2 }]
}

proc scan_loop { items pitch } {
  # Items {x y payload} north through the west half and back south through the east half, in rows of the
  # given pitch, so that the run starts and ends at its south side
  set xs [lsort -integer [lmap item $items { lindex $item 0 }]]
  set middle [lindex $xs [expr { [llength $xs] / 2 }]]
  set west {}
  set east {}
  foreach item $items {
    lassign $item x y payload
    set row [expr { $y / $pitch }]
    if { $x < $middle } {
      lappend west [list $row [expr { $row % 2 ? -$x : $x }] $payload]
    } else {
      lappend east [list [expr { -$row }] [expr { $row % 2 ? $x : -$x }] $payload]
    }
  }
  set ordered {}
  foreach half [list $west $east] {
    foreach item [lsort -index 0 -integer [lsort -index 1 -integer $half]] {
      lappend ordered [lindex $item 2]
    }
  }
  return $ordered
}

proc scan_pitch { items } {
  # Row pitch for items spread evenly over their bounding box
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set area [expr { (double([tcl::mathfunc::max {*}$xs]) - [tcl::mathfunc::min {*}$xs] + 1) * \
    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + 1) }]
  return [expr { max(1, int(sqrt($area / [llength $items]))) }]
}

proc scan_centre { flops } {
  set sum_x 0
  set sum_y 0
  foreach flop $flops {
    lassign [$flop getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr { $sum_x / [llength $flops] }] [expr { $sum_y / [llength $flops] }]]
}

proc scan_cut { items parts } {
  set result {}
  set total [llength $items]
  for { set part 0 } { $part < $parts } { incr part } {
    lappend result [lrange $items [expr { $part * $total / $parts }] [expr { ($part + 1) * $total / $parts - 1 }]]
  }
  return $result
}

# SCAN CHAINS BY CLOCK BRANCH
# The free-running flops and the gated flops get chains of their own, in proportion to their counts. The
# free-running flops are cut into bands by x, one for each of their chains. The gated flops go gate by
# gate, with the gates in order of x, and are cut into equal parts, so that at most the gate at a cut is
# split between two chains. A hop inside one branch shares most of its clock path, so its hold check gets
# the common path credited back. Every chain runs north and back south, so that it ends near its scan
# ports on the south edge. A gated chain starts on the free-running flop nearest its scan input, since
# the flop at a port is timed against the port budget and held to the port skew, which the gated flops'
# later clock and the long wire to them would miss. That is the one step between the trees in such a
# chain.
proc scan_branch_chains { flops chains row_height starts } {
  set free {}
  set gates {}
  foreach flop $flops {
    set net [[$flop findITerm CLK] getNet]
    if { [llength [$net getBTerms]] } {
      lappend free $flop
    } else {
      dict lappend gates [$net getName] $flop
    }
  }
  if { [llength $free] == [llength $flops] || $chains == 1 } {
    set free_chains $chains
  } elseif { [llength $free] == 0 } {
    set free_chains 0
  } else {
    set free_chains [expr { min($chains - 1, max(1, round(double($chains) * [llength $free] / [llength $flops]))) }]
  }

  set heads {}
  for { set chain $free_chains } { $chain < $chains && [llength $free] > $free_chains } { incr chain } {
    lassign [lindex $starts $chain] start_x start_y
    set best -1
    set best_distance 0
    for { set index 0 } { $index < [llength $free] } { incr index } {
      lassign [[lindex $free $index] getLocation] x y
      set distance [expr { abs($x - $start_x) + abs($y - $start_y) }]
      if { $best < 0 || $distance < $best_distance } {
        set best $index
        set best_distance $distance
      }
    }
    dict set heads $chain [lindex $free $best]
    set free [lreplace $free $best $best]
  }

  set result {}
  if { $free_chains } {
    set members $free
    if { $chains == 1 } {
      set members $flops
    }
    set by_x [lsort -command { apply { { a b } {
      expr { [lindex [$a getLocation] 0] - [lindex [$b getLocation] 0] }
    } } } $members]
    foreach band [scan_cut $by_x $free_chains] {
      lappend result [scan_loop [lmap flop $band { concat [$flop getLocation] $flop }] $row_height]
    }
  }
  if { $free_chains < $chains } {
    set units {}
    dict for { name members } $gates {
      set items [lmap flop $members { concat [$flop getLocation] $flop }]
      lappend units [concat [scan_centre $members] [list [scan_serpentine $items [scan_pitch $items]]]]
    }
    set sequence {}
    foreach unit [lsort -integer -index 0 $units] {
      foreach flop [lindex $unit 2] {
        lappend sequence [list $flop [[[$flop findITerm CLK] getNet] getName]]
      }
    }
    foreach part [scan_cut $sequence [expr { $chains - $free_chains }]] {
      set pieces {}
      foreach entry $part {
        dict lappend pieces [lindex $entry 1] [lindex $entry 0]
      }
      set items {}
      dict for { name members } $pieces {
        lappend items [concat [scan_centre $members] [list $members]]
      }
      set ordered {}
      if { [dict exists $heads [llength $result]] } {
        set ordered [list [dict get $heads [llength $result]]]
      }
      foreach members [scan_loop $items [scan_pitch $items]] {
        set ordered [concat $ordered $members]
      }
      lappend result $ordered
    }
  }
  return $result
}

# SCAN STITCH
proc scan_stitch { in_bus out_bus chains report } {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if { [string match SDFH* [[$inst getMaster] getName]] } {
      lappend flops $inst
    }
  }
  if { [llength $flops] < $chains } {
    utl::error FLW 20 "only [llength $flops] scan flops for $chains chains"
  }
  set row_height [expr { 4 * [[[lindex [$block getRows] 0] getSite] getHeight] }]
  set starts {}
  for { set chain 0 } { $chain < $chains } { incr chain } {
    set box [[$block findBTerm "${in_bus}\[$chain\]"] getBBox]
    lappend starts [list [$box xCenter] [$box yCenter]]
  }
  set order [scan_branch_chains $flops $chains $row_height $starts]
  set dbu [$block getDbUnitsPerMicron]
  set long_hop [expr { 25 * $dbu }]
  set hop_buffers 0
  set out [open $report w]
  puts $out "chain length first last wire_um tree_crossings"
  for { set chain 0 } { $chain < $chains } { incr chain } {
    set ordered [lindex $order $chain]
    set in_bterm [$block findBTerm "${in_bus}\[$chain\]"]
    set previous [$in_bterm getNet]
    set box [$in_bterm getBBox]
    set px [$box xCenter]
    set py [$box yCenter]
    set previous_free ""
    set crossings 0
    set wire 0
    foreach flop $ordered {
      set si [$flop findITerm SI]
      if { [$si getNet] != "NULL" } {
        $si disconnect
      }
      lassign [$flop getLocation] x y
      set hop [expr { abs($x - $px) + abs($y - $py) }]
      if { $hop > $long_hop && [$in_bterm getNet] != $previous } {
        set previous [scan_hop_buffer $previous $px $py]
        incr hop_buffers
      }
      $si connect $previous
      set qn [$flop findITerm QN]
      set previous [$qn getNet]
      if { $previous == "NULL" } {
        set previous [odb::dbNet_create $block "scan_net_[$flop getName]"]
        $qn connect $previous
      }
      set free [llength [[[$flop findITerm CLK] getNet] getBTerms]]
      if { $previous_free ne "" && $free != $previous_free } {
        incr crossings
      }
      set previous_free $free
      set wire [expr { $wire + $hop }]
      set px $x
      set py $y
    }
    set out_bterm [$block findBTerm "${out_bus}\[$chain\]"]
    scan_disconnect_port $out_bterm
    $out_bterm connect $previous
    puts $out [format "%d %d %s %s %.0f %d" $chain [llength $ordered] [[lindex $ordered 0] getName] \
      [[lindex $ordered end] getName] [expr { double($wire) / $dbu }] $crossings]
  }
  close $out
  utl::info FLW 21 "scan stitch: [llength $flops] flops in $chains chains by clock branch, $hop_buffers hops\
    buffered, see $report"
}

proc scan_hop_buffer { net x y } {
  # A hop over 25 um gets a buffer beside the flop that launches it, so that the long shift wire does not
  # load the flop's functional output
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set index [incr ::scan_hop_index]
  set buffer [odb::dbInst_create $block $master "scan_hop_buffer_$index"]
  set out [odb::dbNet_create $block "scan_hop_net_$index"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $out
}

proc scan_remove_dangling { net } {
  # Removes a net that drives nothing, with its driver and what served only that driver
  if { [llength [$net getBTerms]] > 0 } {
    return
  }
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } else {
      return
    }
  }
  odb::dbNet_destroy $net
  if { $driver == "NULL" } {
    return
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  foreach input $inputs {
    scan_remove_dangling $input
  }
}

proc scan_disconnect_port { bterm } {
  # The RTL ties each scan output low until the chains exist
  set net [$bterm getNet]
  if { $net == "NULL" } {
    return
  }
  $bterm disconnect
  scan_remove_dangling $net
}
