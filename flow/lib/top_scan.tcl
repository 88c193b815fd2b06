# TOP SCAN CLOCK DOMAIN
# The block port that clocks a register, traced back through buffers, inverters and clock gates
proc top_clock_port { inst } {
  set net [[$inst findITerm CLK] getNet]
  for { set depth 0 } { $depth < 64 } { incr depth } {
    if { $net == "NULL" } {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "NULL" } {
      return ""
    }
    set input [$driver findITerm CLK]
    if { $input == "NULL" } {
      set input [$driver findITerm A]
    }
    if { $input == "NULL" } {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# TOP SCAN ORDER
# The chain's flops are split at their median height: the chain runs east through the lower half and
# back west through the upper half, so that it starts and ends near the scan pins on the west edge.
# A synchronizer's first stage never ends a chain.
proc top_scan_order { flops } {
  set ys [lsort -integer [lmap flop $flops { lindex [$flop getLocation] 1 }]]
  set middle [lindex $ys [expr { [llength $ys] / 2 }]]
  set lower {}
  set upper {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    if { $y < $middle } {
      lappend lower [list $x $flop]
    } else {
      lappend upper [list $x $flop]
    }
  }
  set ordered [lmap item [lsort -integer -index 0 $lower] { lindex $item 1 }]
  foreach item [lsort -integer -decreasing -index 0 $upper] {
    lappend ordered [lindex $item 1]
  }
  if { [llength $ordered] > 1 && [string match *sync_stage1* [[lindex $ordered end] getName]] } {
    set ordered [concat [lrange $ordered 0 end-2] [lindex $ordered end] [lindex $ordered end-1]]
  }
  return $ordered
}

# TOP SCAN STITCH
# Chains of one clock, from scan_in[first] on, each a band of equal count by height
proc top_scan_stitch { clock_port first chains report } {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if { [string match SDFH* [[$inst getMaster] getName]] && [top_clock_port $inst] == $clock_port } {
      lappend flops $inst
    }
  }
  if { [llength $flops] < $chains } {
    utl::error FLW 70 "only [llength $flops] scan flops on $clock_port for $chains chains"
  }
  set by_y [lsort -command { apply { { a b } {
    expr { [lindex [$a getLocation] 1] - [lindex [$b getLocation] 1] }
  } } } $flops]
  set total [llength $by_y]
  set dbu [$block getDbUnitsPerMicron]
  set out [open $report a]
  for { set index 0 } { $index < $chains } { incr index } {
    set chain [expr { $first + $index }]
    set ordered [top_scan_order [lrange $by_y [expr { $index * $total / $chains }] \
      [expr { ($index + 1) * $total / $chains - 1 }]]]
    set in_bterm [$block findBTerm "scan_in\[$chain\]"]
    set previous [$in_bterm getNet]
    if { $previous == "NULL" } {
      set previous [odb::dbNet_create $block "scan_in_$chain"]
      $in_bterm connect $previous
    }
    set box [$in_bterm getBBox]
    set px [$box xCenter]
    set py [$box yCenter]
    set wire 0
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
    set out_bterm [$block findBTerm "scan_out\[$chain\]"]
    scan_disconnect_port $out_bterm
    $out_bterm connect $previous
    puts $out [format "%d %s %d %s %s %.0f" $chain $clock_port [llength $ordered] [[lindex $ordered 0] getName] \
      [[lindex $ordered end] getName] [expr { double($wire) / $dbu }]]
  }
  close $out
  utl::info FLW 71 "scan stitch: $total flops on $clock_port in $chains chains from scan_in\[$first\]"
  return $total
}
