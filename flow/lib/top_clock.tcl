# MACRO CLOCK PINS
# The tree builder puts every macro on a tree of its own, with the clock gates, and balances that tree
# coarsely: with the partitions on it, the latest of the top's registers were clocked 160 ps after their
# mean and the partitions' registers 127 ps before it. Every macro clock pin is taken off the clock net
# before the tree is built. The memories join the register tree of their own clock afterwards, beside
# their pin, and each partition joins the tree net whose arrival lets its registers meet the top's mean.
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

proc top_attach_memory_clocks { buffer_master } {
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
    set buffer [odb::dbInst_create $block $master "clkbuf_memory_$index"]
    set net [odb::dbNet_create $block "clknet_memory_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$best getNet]
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED
    utl::info FLW 102 [format "%s/%s on %s behind %s (%s), %.1f um from its leaf buffer" $inst_name $pin_name \
      [$buffer getName] [[$best getNet] getName] $port [expr { double($best_distance) / $dbu }]]
    incr index
  }
}

# PARTITION CLOCK BALANCE
# Mean of the min and max clock tree path of the partition view's clock pin, in ps
proc top_partition_latency { library_file } {
  set stream [open $library_file]
  set text [read $stream]
  close $stream
  set values {}
  foreach kind { min max } {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $kind]
    if { ![regexp $pattern $text -> value] } {
      utl::error FLW 103 "no ${kind}_clock_tree_path on the clock pin in $library_file"
    }
    lappend values $value
  }
  return [expr { ([lindex $values 0] + [lindex $values 1]) / 2.0 }]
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

# TREE TAPS
# Nets of the free-running clk tree, with the arrival at the slow corner and the place of their driver
proc top_tree_taps { } {
  set block [ord::get_db_block]
  set taps {}
  foreach inst [$block getInsts] {
    if { ![string match clkbuf_* [$inst getName]] } {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if { $net == "NULL" || [top_net_clock_port $net] ne "clk" || ![ct_ungated $net] } {
      continue
    }
    set arrival [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
    lappend taps [list [$net getName] $arrival {*}[ct_center [$inst getBBox]]]
  }
  set port [$block findBTerm clk]
  lappend taps [list [[$port getNet] getName] 0.0 {*}[ct_center [$port getBBox]]]
  return $taps
}

# The tap that brings a pin at x, y (dbu) closest to the target arrival (ps). A wire of L um from the
# tap adds about 1.2e-3 ps/um2 times L squared (half its R times C on M5 to M7), and a tap nearer the pin
# wins a tie.
proc top_pick_tap { taps target x y } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set best ""
  set best_cost 0
  foreach tap $taps {
    lassign $tap net_name arrival tap_x tap_y
    if { [$block findNet $net_name] == "NULL" } {
      continue
    }
    set length [expr { double(abs($tap_x - $x) + abs($tap_y - $y)) / $dbu }]
    set cost [expr { abs($arrival + 1.2e-3 * $length * $length - $target) + 0.02 * $length }]
    if { $best eq "" || $cost < $best_cost } {
      set best [list $net_name $arrival $length]
      set best_cost $cost
    }
  }
  return $best
}

# PARTITION CLOCK PINS
# Each partition gets a buffer beside its clock pin, on the tap that brings its registers to the top's
# mean arrival, with the view's latency and the buffer's own delay taken off
proc top_attach_partition_clocks { buffer_master buffer_delay } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  set dbu [$block getDbUnitsPerMicron]
  lassign [top_register_arrival] mean count
  set target [expr { $mean - [top_partition_latency $::env(TOP_PARTITION_LIB_SLOW)] - $buffer_delay }]
  set taps [top_tree_taps]
  set index 0
  foreach entry $::top_detached {
    lassign $entry inst_name pin_name port
    set partition [$block findInst $inst_name]
    if { [[$partition getMaster] getName] ne "urpf_lookup" } {
      continue
    }
    set iterm [$partition findITerm $pin_name]
    lassign [ct_center [$iterm getBBox]] pin_x pin_y
    lassign [top_pick_tap $taps $target $pin_x $pin_y] net_name arrival length

    # In the band under the partition, below its clock pin
    set buffer [odb::dbInst_create $block $master "clkbuf_partition_$index"]
    set leaf [odb::dbNet_create $block "clknet_partition_$index"]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect [$block findNet $net_name]
    [$buffer findITerm Y] connect $leaf
    $iterm connect $leaf
    $buffer setLocation [expr { $pin_x - [$master getWidth] / 2 }] [expr { [[$partition getBBox] yMin] - round(1.5 * $dbu) }]
    $buffer setPlacementStatus PLACED
    utl::info FLW 105 [format "%s/%s on %s behind %s (%.1f ps, %.1f um) for %.1f ps" \
      $inst_name $pin_name [$buffer getName] $net_name $arrival $length $target]
    incr index
  }
}

# Clock arrival at the slow corner of the top's clk registers, against each partition's clock pin plus
# the latency of its view, in REPORTS_DIR/NAME.txt
proc top_clock_balance { name } {
  lassign [top_register_arrival] mean count earliest latest
  set latency [top_partition_latency $::env(TOP_PARTITION_LIB_SLOW)]
  set report $::env(REPORTS_DIR)/$name.txt
  set out [open $report w]
  puts $out [format "top clk registers %d, mean arrival %.1f ps (%.1f to %.1f ps); partition view latency %.1f ps" \
    $count $mean $earliest $latest $latency]
  foreach inst [top_partitions] {
    set pin_arrival [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
    puts $out [format "%s clk %.1f ps, registers %.1f ps, %+.1f ps from the top's mean" [$inst getName] \
      $pin_arrival [expr { $pin_arrival + $latency }] [expr { $pin_arrival + $latency - $mean }]]
  }
  close $out
  utl::info FLW 104 "$name: [join [split [string trim [exec cat $report]] "\n"] {; }]"
}
