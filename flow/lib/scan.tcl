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

# SCAN STITCH
# The core is cut into as many vertical bands as chains, each holding the same number of flops. A chain runs
# north through the west half of its band and back south through the east half, in short rows, so that
# it starts and ends near its scan ports on the south edge.
proc scan_chain_order { flops row_height } {
  set west {}
  set east {}
  set xs [lsort -integer [lmap flop $flops { lindex [$flop getLocation] 0 }]]
  set middle [lindex $xs [expr { [llength $xs] / 2 }]]
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set row [expr { $y / $row_height }]
    if { $x < $middle } {
      set key [expr { $row % 2 ? -$x : $x }]
      lappend west [list $row $key $flop]
    } else {
      set key [expr { $row % 2 ? $x : -$x }]
      lappend east [list [expr { -$row }] $key $flop]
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

  # Bands by x, equal in count
  set by_x [lsort -command { apply { { a b } {
    expr { [lindex [$a getLocation] 0] - [lindex [$b getLocation] 0] }
  } } } $flops]
  set total [llength $by_x]
  set row_height [expr { 4 * [[[lindex [$block getRows] 0] getSite] getHeight] }]
  set out [open $report w]
  puts $out "chain length first last wire_um"
  for { set chain 0 } { $chain < $chains } { incr chain } {
    set first [expr { $chain * $total / $chains }]
    set last [expr { ($chain + 1) * $total / $chains - 1 }]
    set ordered [scan_chain_order [lrange $by_x $first $last] $row_height]

    set in_net [[$block findBTerm "${in_bus}\[$chain\]"] getNet]
    set previous $in_net
    set wire 0
    set previous_location [[$block findBTerm "${in_bus}\[$chain\]"] getBBox]
    set px [$previous_location xCenter]
    set py [$previous_location yCenter]
    foreach flop $ordered {
      set si [$flop findITerm SI]
      if { [$si getNet] != "NULL" } {
        $si disconnect
      }
      $si connect $previous
      set qn [$flop findITerm QN]
      set previous [$qn getNet]
      if { $previous == "NULL" } {
        set previous [odb::dbNet_create $block "scan_net_[$flop getName]"]
        $qn connect $previous
      }
      lassign [$flop getLocation] x y
      set wire [expr { $wire + abs($x - $px) + abs($y - $py) }]
      set px $x
      set py $y
    }
    set out_bterm [$block findBTerm "${out_bus}\[$chain\]"]
    scan_disconnect_port $out_bterm
    $out_bterm connect $previous
    set dbu [$block getDbUnitsPerMicron]
    puts $out [format "%d %d %s %s %.0f" $chain [llength $ordered] [[lindex $ordered 0] getName] \
      [[lindex $ordered end] getName] [expr { double($wire) / $dbu }]]
  }
  close $out
  utl::info FLW 21 "scan stitch: $total flops in $chains chains, see $report"
}
