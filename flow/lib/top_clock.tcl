# MACRO CLOCK PINS
# The tree builder puts every macro on a tree of its own, with the clock gates, and balances that tree
# coarsely: with the partitions on it, the latest of the top's registers were clocked 160 ps after their
# mean and the partitions' registers 127 ps before it. Every macro clock pin is taken off the clock net
# before the tree is built. The memories join the register tree of their own clock afterwards, through a
# buffer beside their pin, and each partition gets a feed from the trunk (top_trunk_partitions).
proc top_detach_macro_clocks { } {
  set ::top_detached {}
  foreach iterm [ct_macro_clock_pins] {
    set inst [$iterm getInst]
    set port [top_net_clock_port [$iterm getNet]]
    lappend ::top_detached [list [$inst getName] [[$iterm getMTerm] getName] $port]
    $iterm disconnect
  }
  utl::info FLW 100 "[llength $::top_detached] macro clock pins taken off the clock nets for the tree"
}

# The instance that drives a net, or NULL
proc top_net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc top_attach_memory_clocks { buffer_master { levels 0 } } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  set dbu [$block getDbUnitsPerMicron]

  # Leaf buffer inputs by the clock port that feeds them
  set inputs [dict create]
  dict for { net_name driver } [ct_register_leaf_nets] {
    set port [top_net_clock_port [$block findNet $net_name]]
    dict lappend inputs $port [[$driver getInst] findITerm A]
  }

  set index 0
  foreach entry $::top_detached {
    lassign $entry inst_name pin_name port
    set macro [$block findInst $inst_name]
    if { [[$macro getMaster] getName] eq "urpf_lookup" } {
      continue
    }
    if { ![dict exists $inputs $port] } {
      utl::error FLW 101 "no register leaf buffer on $port for $inst_name/$pin_name"
    }
    set iterm [$macro findITerm $pin_name]
    lassign [ct_center [$iterm getBBox]] pin_x pin_y
    set best "NULL"
    set best_distance 0
    foreach input [dict get $inputs $port] {
      lassign [ct_center [[$input getInst] getBBox]] x y
      set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
      if { $best == "NULL" || $distance < $best_distance } {
        set best $input
        set best_distance $distance
      }
    }

    # Beside the pin, outside the macro, on the side that the pin faces
    set box [$macro getBBox]
    set gap [expr { round(0.5 * $dbu) }]
    if { $pin_x > ([$box xMin] + [$box xMax]) / 2 } {
      set x [expr { [$box xMax] + $gap }]
    } else {
      set x [expr { [$box xMin] - $gap - [$master getWidth] }]
    }
    # The feed net: the nearest leaf buffer's input net, or the net that many tree levels above it, so that
    # the memory is clocked ahead of the registers that launch its inputs. The climb stops below a tap.
    set feed [$best getNet]
    for { set level 0 } { $level < $levels } { incr level } {
      set driver [top_net_driver $feed]
      if { $driver eq "NULL" || ![string match clkbuf_* [$driver getName]] || [string match clkbuf_tap_* [$driver getName]] } {
        break
      }
      set feed [[$driver findITerm A] getNet]
    }
    set buffer [odb::dbInst_create $block $master "clkbuf_memory_$index"]
    set net [odb::dbNet_create $block "clknet_memory_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED
    utl::info FLW 102 [format "%s/%s on %s behind %s (%s), %.1f um from its nearest leaf buffer" $inst_name \
      $pin_name [$buffer getName] [$feed getName] $port [expr { double($best_distance) / $dbu }]]
    incr index
  }
}

# PARTITION CLOCK BALANCE
# The partition's registers' mean clock latency at the slow corner, in ps, from the file that is written
# beside its views (ct_write_register_latency). The midpoint of the view's min_clock_tree_path and
# max_clock_tree_path, which served before, lies far from it once the SRAM clocks come early.
proc top_partition_latency { latency_file } {
  set stream [open $latency_file]
  set text [read $stream]
  close $stream
  if { ![regexp -line {^registers [0-9]+ mean ([0-9.]+) } $text -> value] } {
    utl::error FLW 103 "no register latency in $latency_file"
  }
  return $value
}

# Mean clock arrival of the top's clk registers, in ps, at the slow corner, their count, and the earliest
# and latest arrival
proc top_register_arrival { } {
  set total 0.0
  set count 0
  set earliest 1e9
  set latest -1e9
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]] } {
      continue
    }
    if { [top_clock_port $inst] ne "clk" } {
      continue
    }
    set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    set total [expr { $total + $arrival }]
    set earliest [expr { min($earliest, $arrival) }]
    set latest [expr { max($latest, $arrival) }]
    incr count
  }
  return [list [expr { $total / max(1, $count) }] $count $earliest $latest]
}

# Clock arrival at the slow corner of the top's clk registers, against each partition's clock pin plus
# the latency of its view, in REPORTS_DIR/NAME.txt
proc top_clock_balance { name } {
  lassign [top_register_arrival] mean count earliest latest
  set latency [top_partition_latency $::env(TOP_PARTITION_LATENCY)]
  set report $::env(REPORTS_DIR)/$name.txt
  set out [open $report w]
  puts $out [format "top clk registers %d, mean arrival %.1f ps (%.1f to %.1f ps); partition register latency %.1f ps" \
    $count $mean $earliest $latest $latency]
  foreach inst [top_partitions] {
    set pin_arrival [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
    puts $out [format "%s clk %.1f ps, registers %.1f ps, %+.1f ps from the top's mean" [$inst getName] \
      $pin_arrival [expr { $pin_arrival + $latency }] [expr { $pin_arrival + $latency - $mean }]]
  }
  close $out
  utl::info FLW 104 "$name: [join [split [string trim [exec cat $report]] "\n"] {; }]"
}

# OWN TRUNK
# The tree builder clusters the top's clk sinks as if they filled the die, but they lie in an L: the
# south band under the partitions and the west column. Its upper branches crossed the partitions, and
# one band branch was fed from the column, 400 um back along the band. The top builds its own trunk
# along the band and up the column instead, hangs each region's registers on a tap of their own and each
# clock gate on a feed buffer of its own, and lets the tree builder build only below the taps and gates.
# After the tree, every group is delayed to the latest one (top_balance_groups).
namespace eval ::top_trunk {
  variable buffer BUFx24_ASAP7_75t_L
  variable pitch 95.0            ;# um between trunk stations at most
  variable column_x 40.0         ;# um, the column's stations
  variable stations {}           ;# {name x y net} in um
  variable tree_nets {}
}

proc top_trunk_buffer { name input_net x y } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::top_trunk::buffer]
  set inst [odb::dbInst_create $block $master "clkbuf_$name"]
  set net [odb::dbNet_create $block "clknet_$name"]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  $inst setLocation [expr { round($x * $dbu - [$master getWidth] / 2) }] [expr { round($y * $dbu) }]
  $inst setPlacementStatus PLACED
  return $net
}

# Region of a sink at x, y (um): band_P under partition P, or column_south, column_middle or column_north
proc top_trunk_region { geometry x y } {
  lassign [dict get $geometry partition_size] width height
  set half [expr { [dict get $geometry channel] / 2 }]
  set origins [dict get $geometry partition_origins]
  if { $x < [lindex $origins 0 0] - $half || $y > [dict get $geometry band_top] } {
    lassign [dict get $geometry core] left bottom right top
    set third [expr { ($top - $bottom) / 3 }]
    return [lindex { column_south column_middle column_north } [expr { min(2, int(($y - $bottom) / $third)) }]]
  }
  for { set port 3 } { $port > 0 } { incr port -1 } {
    if { $x >= [lindex $origins $port 0] - $half } {
      break
    }
  }
  return band_$port
}

proc top_trunk_nearest { x y } {
  set best ""
  set best_distance 0
  foreach station $::top_trunk::stations {
    lassign $station name station_x station_y net
    set distance [expr { abs($station_x - $x) + abs($station_y - $y) }]
    if { $best eq "" || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

proc top_build_trunk { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set geometry [top_geometry]
  lassign [dict get $geometry core] core_left core_bottom core_right core_top
  set band_y [expr { ($core_bottom + [dict get $geometry band_top]) / 2 - 0.135 }]
  set port [$block findBTerm clk]
  set clock_net [$port getNet]
  lassign [ct_center [$port getBBox]] port_x port_y
  set port_x [expr { double($port_x) / $dbu }]

  # SINKS
  # Every register and clock gate on the port's net, by region
  set registers [dict create]
  set gates {}
  foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if { [string match ICG* [[$inst getMaster] getName]] } {
      lappend gates $iterm
      continue
    }
    lassign [ct_center [$inst getBBox]] x y
    dict lappend registers [top_trunk_region $geometry [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] $iterm
  }

  # STATIONS
  # Along the band from the port, west to the column's foot and east to partition 3, then up the column
  set ::top_trunk::stations {}
  set root [top_trunk_buffer trunk_root $clock_net $port_x $band_y]
  lappend ::top_trunk::stations [list trunk_root $port_x $band_y $root]
  set east_end [expr { [lindex [dict get $geometry partition_origins] 3 0] + [lindex [dict get $geometry partition_size] 0] / 2 }]
  foreach side { west east } end [list $::top_trunk::column_x $east_end] {
    set count [expr { int(ceil(abs($end - $port_x) / $::top_trunk::pitch)) }]
    set net $root
    for { set index 1 } { $index <= $count } { incr index } {
      set x [expr { $port_x + ($end - $port_x) * $index / $count }]
      set net [top_trunk_buffer trunk_${side}_$index $net $x $band_y]
      lappend ::top_trunk::stations [list trunk_${side}_$index $x $band_y $net]
    }
    if { $side eq "west" } {
      set foot $net
    }
  }
  # The column's lower stations hang on the foot, the upper one on the middle one
  set third [expr { ($core_top - $core_bottom) / 3 }]
  foreach zone { south middle north } index { 0 1 2 } parent [list $foot $foot {}] {
    set y [expr { $core_bottom + ($index + 0.5) * $third }]
    if { $parent eq "" } {
      set parent $net
    }
    set net [top_trunk_buffer trunk_column_$zone $parent $::top_trunk::column_x $y]
    lappend ::top_trunk::stations [list trunk_column_$zone $::top_trunk::column_x $y $net]
  }

  # TAPS
  # Each region's registers on a tap at their centroid, fed by the nearest station
  set ::top_trunk::tree_nets {}
  dict for { region iterms } $registers {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
      lassign [ct_center [[$iterm getInst] getBBox]] x y
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
    }
    set x [expr { $sum_x / [llength $iterms] / $dbu }]
    set y [expr { $sum_y / [llength $iterms] / $dbu }]
    set tap [top_trunk_buffer tap_$region [top_trunk_nearest $x $y] $x $y]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $tap
    }
    lappend ::top_trunk::tree_nets [$tap getName]
    utl::info FLW 110 [format "tap_%s: %d registers at (%.1f, %.1f)" $region [llength $iterms] $x $y]
  }

  # CLOCK GATES
  # Each gate on a feed buffer of its own beside it, so that its branch can be delayed alone
  set index 0
  foreach iterm $gates {
    set gate [$iterm getInst]
    lassign [ct_center [$gate getBBox]] x y
    set x [expr { double($x) / $dbu }]
    set y [expr { double($y) / $dbu }]
    set feed [top_trunk_buffer gate_$index [top_trunk_nearest $x $y] $x $y]
    $iterm disconnect
    $iterm connect $feed

    # The tree builder finds no net whose name holds escaped brackets, so the gated net is renamed
    set gated [[$gate findITerm GCLK] getNet]
    $gated rename clknet_gate_${index}_gated
    lappend ::top_trunk::tree_nets [$gated getName]
    incr index
  }

  # RING CLOCK
  # The ring_clk tree is the tree builder's own
  lappend ::top_trunk::tree_nets [[[$block findBTerm ring_clk] getNet] getName]
  utl::info FLW 111 "trunk of [llength $::top_trunk::stations] stations, [dict size $registers] taps and $index gate feeds"
}

# GROUP BALANCE
# Register clock pins below a group's entry buffer, through buffers and clock gates
proc top_group_registers { entry } {
  set pins {}
  set nets [list [[$entry findITerm Y] getNet]]
  while { [llength $nets] } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [$master isBlock] } {
        continue
      }
      set output [$inst findITerm Y]
      if { $output == "NULL" } {
        set output [$inst findITerm GCLK]
      }
      if { $output != "NULL" && [$output getNet] != "NULL" } {
        lappend nets [$output getNet]
      } elseif { [$master isSequential] } {
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $pins
}

# Mean slow-corner arrival of a group, in ps: its registers, or a partition's pin plus its view's latency
proc top_group_arrival { group } {
  lassign $group entry pins latency
  set total 0.0
  foreach pin $pins {
    set total [expr { $total + [get_property [get_pins $pin] arrival_max_rise] }]
  }
  return [expr { $total / [llength $pins] + $latency }]
}

# A group's delay chain holds buffers between its station and its entry, nearest the station first
proc top_group_chain { entry } {
  set chain {}
  set inst $entry
  while 1 {
    set driver "NULL"
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "NULL" || ![string match clkbuf_delay_* [$driver getName]] } {
      return $chain
    }
    set chain [linsert $chain 0 $driver]
    set inst $driver
  }
}

proc top_group_add_delay { entry } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::top_trunk::buffer]
  set chain [top_group_chain $entry]
  set first [expr { [llength $chain] ? [lindex $chain 0] : $entry }]
  set input [$first findITerm A]
  set station [$input getNet]
  set index [incr ::top_trunk::delay_count]
  set buffer [odb::dbInst_create $block $master "clkbuf_delay_$index"]
  set net [odb::dbNet_create $block "clknet_delay_$index"]
  $net setSigType CLOCK
  $input disconnect
  [$buffer findITerm A] connect $station
  [$buffer findITerm Y] connect $net
  $input connect $net
  set location [$entry getLocation]
  $buffer setLocation [lindex $location 0] [lindex $location 1]
  $buffer setPlacementStatus PLACED
}

proc top_group_remove_delay { entry } {
  set chain [top_group_chain $entry]
  if { ![llength $chain] } {
    return 0
  }
  set buffer [lindex $chain 0]
  set station [[$buffer findITerm A] getNet]
  set net [[$buffer findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      set load $iterm
    }
  }
  $load disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  $load connect $station
  return 1
}

# Every group is delayed to the latest one: chains of trunk buffers are added or taken off in front of each
# entry, a round at a time, with each buffer's delay learnt from the previous round
proc top_balance_groups { groups tolerance rounds } {
  set ::top_trunk::delay_count 0
  estimate_parasitics -placement
  set target [tcl::mathfunc::max {*}[lmap group $groups { top_group_arrival $group }]]
  set steps [lrepeat [llength $groups] 25.0]
  for { set round 1 } { $round <= $rounds } { incr round } {
    set arrivals [lmap group $groups { top_group_arrival $group }]
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set latest [tcl::mathfunc::max {*}$arrivals]
    utl::info FLW 112 [format "balance round %d: group means %.1f to %.1f ps, target %.1f ps" $round $earliest $latest $target]
    if { $latest - $earliest <= $tolerance } {
      return
    }
    set counts {}
    foreach group $groups arrival $arrivals step $steps {
      set entry [lindex $group 0]
      set count [expr { round(($target - $arrival) / $step) }]
      if { abs($target - $arrival) <= $tolerance / 2 } {
        set count 0
      }
      for { set index 0 } { $index < $count } { incr index } {
        top_group_add_delay $entry
      }
      for { set index 0 } { $index < -$count } { incr index } {
        top_group_remove_delay $entry
      }
      lappend counts $count
    }
    if { [llength [lsearch -all -not -exact $counts 0]] == 0 } {
      utl::info FLW 114 [format "clock groups balanced to %.1f ps" [expr { $latest - $earliest }]]
      return
    }

    # Each group's buffer delay, learnt from its own change
    estimate_parasitics -placement
    set steps [lmap group $groups arrival $arrivals step $steps count $counts {
      set gain [expr { [top_group_arrival $group] - $arrival }]
      expr { $count != 0 && $gain / $count > 5.0 ? $gain / $count : $step }
    }]
  }
  utl::warn FLW 113 "clock groups not balanced within $tolerance ps after $rounds rounds"
}

# Each partition gets a feed buffer below its clock pin, on the nearest station
proc top_trunk_partitions { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set latency [top_partition_latency $::env(TOP_PARTITION_LATENCY)]
  set groups {}
  foreach entry $::top_detached {
    lassign $entry inst_name pin_name port
    set partition [$block findInst $inst_name]
    if { [[$partition getMaster] getName] ne "urpf_lookup" } {
      continue
    }
    set iterm [$partition findITerm $pin_name]
    lassign [ct_center [$iterm getBBox]] pin_x pin_y
    set x [expr { double($pin_x) / $dbu }]
    set y [expr { double([[$partition getBBox] yMin]) / $dbu - 1.5 }]
    set index [top_partition_port $partition]
    set net [top_trunk_buffer partition_$index [top_trunk_nearest $x $y] $x $y]
    $iterm connect $net
    lappend groups [list [$block findInst clkbuf_partition_$index] [list "[$partition getName]/$pin_name"] $latency]
  }
  return $groups
}

# Every tap and gate feed with its registers, and the partitions
proc top_trunk_groups { } {
  set groups {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match clkbuf_tap_* [$inst getName]] || [string match clkbuf_gate_* [$inst getName]] } {
      lappend groups [list $inst [top_group_registers $inst] 0.0]
    }
  }
  return [concat $groups [top_trunk_partitions]]
}
