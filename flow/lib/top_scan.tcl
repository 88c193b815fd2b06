# TOP SCAN CLOCK DOMAIN
# The block port that clocks a register, traced back through buffers, inverters and clock gates
proc top_clock_port { inst } {
  return [top_net_clock_port [[$inst findITerm CLK] getNet]]
}

proc top_net_clock_port { net } {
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

# PARTITION CHAIN ENDS
# Removes a net that now drives nothing, with the buffers that fed only it, back to a port or a logic cell
proc top_scan_remove_buffers { net } {
  if { $net == "NULL" || [llength [$net getBTerms]] > 0 } {
    return
  }
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      return
    }
    set driver [$iterm getInst]
  }
  if { $driver != "NULL" && ![string match BUF* [[$driver getMaster] getName]] } {
    return
  }
  odb::dbNet_destroy $net
  if { $driver == "NULL" } {
    return
  }
  set input [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  top_scan_remove_buffers $input
}

proc top_scan_flop { name master clock_net enable_net data_net x y } {
  set block [ord::get_db_block]
  set flop [odb::dbInst_create $block $master $name]
  [$flop findITerm CLK] connect $clock_net
  [$flop findITerm SE] connect $enable_net
  [$flop findITerm SI] connect $data_net
  [$flop findITerm D] connect $data_net
  set output [odb::dbNet_create $block "${name}_q"]
  [$flop findITerm QN] connect $output
  $flop setLocation $x $y
  $flop setPlacementStatus PLACED
  return $output
}

# Each partition chain starts and ends in a top flop next to its west pins, so that the wire across the
# die runs between two registers and the port keeps its budget. The flop takes the same bit in either
# mode (D and SI on one net), and the chain is one inversion longer at each end.
proc top_scan_partition_ends { partitions report } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

  # Cell, clock and enable of the top's own clk chains
  set counts [dict create]
  set clock_net "NULL"
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [string match SDFH* [$master getName]] && [top_clock_port $inst] == "clk" } {
      dict incr counts [$master getName]
      if { $clock_net == "NULL" && [[[$inst findITerm CLK] getNet] getBTerms] != "" } {
        set clock_net [[$inst findITerm CLK] getNet]
      }
    }
  }
  if { $clock_net == "NULL" } {
    utl::error FLW 72 "no scan flop on the clk port's own net"
  }
  set master_name [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
  set master [[ord::get_db] findMaster $master_name]
  set enable_net [[$block findBTerm scan_en] getNet]

  set out [open $report a]
  foreach inst $partitions port { 0 1 2 3 } {
    for { set bit 0 } { $bit < 4 } { incr bit } {
      set chain [expr { 4 * $port + $bit }]

      # Head: scan_in[chain] into a flop, whose output crosses to the partition
      set in_bterm [$block findBTerm "scan_in\[$chain\]"]
      set partition_in [$inst findITerm "scan_in\[$bit\]"]
      set old [$partition_in getNet]
      $partition_in disconnect
      top_scan_remove_buffers $old
      set box [$in_bterm getBBox]
      set y [expr { [$box yCenter] / $row_height * $row_height }]
      set head_q [top_scan_flop "scan_partition_in_$chain" $master $clock_net $enable_net [$in_bterm getNet] [$core xMin] $y]
      $partition_in connect $head_q

      # Tail: the partition's chain output into a flop, which drives scan_out[chain]
      set out_bterm [$block findBTerm "scan_out\[$chain\]"]
      set old [$out_bterm getNet]
      $out_bterm disconnect
      top_scan_remove_buffers $old
      set partition_out [$inst findITerm "scan_out\[$bit\]"]
      set box [$out_bterm getBBox]
      set y [expr { [$box yCenter] / $row_height * $row_height }]
      set tail_q [top_scan_flop "scan_partition_out_$chain" $master $clock_net $enable_net [$partition_out getNet] [$core xMin] $y]
      $out_bterm connect $tail_q

      set wire 0
      foreach pin [list $partition_in $partition_out] {
        set box [$pin getBBox]
        set wire [expr { $wire + abs([$box xCenter] - [$core xMin]) + abs([$box yCenter] - $y) }]
      }
      puts $out [format "%d clk 2 scan_partition_in_%d scan_partition_out_%d %.0f" $chain $chain $chain [expr { double($wire) / $dbu }]]
    }
  }
  close $out
  utl::info FLW 73 "scan: 32 $master_name flops at the ends of the 16 partition chains"
}
