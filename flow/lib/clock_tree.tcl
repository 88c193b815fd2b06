# MACRO CLOCK PINS
# The tree builder puts macros on a tree of their own and balances it coarsely against the registers.
# The macro clock pins are taken off the clock net before the tree is built and joined afterwards to the
# tree through a leaf buffer of their own.
proc ct_macro_clock_pins { } {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && [$net getSigType] eq "CLOCK" } {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

proc ct_detach_macro_clocks { } {
  set ::ct_detached {}
  foreach iterm [ct_macro_clock_pins] {
    lappend ::ct_detached [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
  utl::info FLW 80 "[llength $::ct_detached] macro clock pins taken off the clock net for the tree"
}

proc ct_ungated { net } {
  # True when the net is reached from a clock port through buffers alone, with no clock gate on the way
  for { set depth 0 } { $depth < 64 } { incr depth } {
    if { [llength [$net getBTerms]] } {
      return 1
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "NULL" || ![string match BUF* [[$driver getMaster] getName]] } {
      return 0
    }
    set net [[$driver findITerm A] getNet]
    if { $net == "NULL" } {
      return 0
    }
  }
  return 0
}

proc ct_register_leaf_nets { } {
  # Nets that a clock buffer drives, that reach a register's clock pin directly and that no clock gate
  # comes before
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]] } {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if { $net == "NULL" || [dict exists $leaves [$net getName]] || ![ct_ungated $net] } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
        dict set leaves [$net getName] $iterm
      }
    }
  }
  return $leaves
}

proc ct_center { box } {
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc ct_gate_root_net { } {
  # The net one buffer below the clock port on the way to the clock gates, the earliest tree net
  # that reaches across the core
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match ICG* [[$inst getMaster] getName]] } {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    set below "NULL"
    for { set depth 0 } { $depth < 64 && $net != "NULL" } { incr depth } {
      if { [llength [$net getBTerms]] } {
        return $below
      }
      set driver "NULL"
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          set driver [$iterm getInst]
        }
      }
      if { $driver == "NULL" || ![string match BUF* [[$driver getMaster] getName]] } {
        break
      }
      set below $net
      set net [[$driver findITerm A] getNet]
    }
  }
  return "NULL"
}

proc ct_attach_macro_clocks { buffer_master } {
  # Each SRAM gets a leaf buffer of its own beside its clock pin, fed from the clock gates' tree near the
  # port: the root net or one of the nets that it drives, whichever has a load nearest the pin. The SRAM
  # is then clocked two or three buffers after the port, ahead of the registers that launch its write
  # data. A feed from the nearest load keeps the new wire on the pin's side of the macro columns, which
  # the placement estimate cannot see around.
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  set root [ct_gate_root_net]
  if { $root == "NULL" } {
    utl::error FLW 81 "no clock gate tree root found for the macro clock pins"
  }
  set loads {}
  foreach iterm [$root getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    lappend loads $iterm
    set branch [[[$iterm getInst] findITerm Y] getNet]
    foreach load [$branch getITerms] {
      if { [$load isInputSignal] } {
        lappend loads $load
      }
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  set index 0
  foreach entry $::ct_detached {
    lassign $entry inst_name pin_name
    set macro [$block findInst $inst_name]
    set iterm [$macro findITerm $pin_name]
    lassign [ct_center [$iterm getBBox]] pin_x pin_y
    set best "NULL"
    set best_distance 0
    foreach load $loads {
      lassign [ct_center [[$load getInst] getBBox]] x y
      set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
      if { $best == "NULL" || $distance < $best_distance } {
        set best $load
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
    set buffer [odb::dbInst_create $block $master "clkbuf_macro_$index"]
    set net [odb::dbNet_create $block "clknet_macro_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$best getNet]
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED
    utl::info FLW 82 [format "%s/%s on %s from %s, %.1f um from %s" $inst_name $pin_name [$buffer getName] \
      [[$best getNet] getName] [expr { double($best_distance) / $dbu }] [[$best getInst] getName]]
    incr index
  }
}

proc ct_report_macro_clock_slew { } {
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match clkbuf_macro_* [$inst getName]] } {
      set pin [get_pins [$inst getName]/A]
      utl::info FLW 83 [format "%s input slew %.1f ps" [$inst getName] [sta::pin_property $pin slew_max_rise]]
    }
  }
}
