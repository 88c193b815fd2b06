# MACRO CLOCK PINS
# The tree builder puts macros on a tree of their own and balances it coarsely against the registers.
# The macro clock pins are taken off the clock net before the tree is built and joined afterwards to the
# register tree through a leaf buffer of their own, so that a macro is clocked with the registers
# around it.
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
  # comes before, since the SRAMs take the free-running clock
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

proc ct_leaf_buffer_inputs { } {
  # Input pins of the buffers that drive the register leaf nets, one level above the registers
  set inputs {}
  dict for {net_name driver} [ct_register_leaf_nets] {
    lappend inputs [[$driver getInst] findITerm A]
  }
  return $inputs
}

proc ct_center { box } {
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc ct_attach_macro_clocks { buffer_master } {
  # Each SRAM gets a leaf buffer of its own beside its clock pin, fed from the net that feeds the nearest
  # register leaf buffer, so that it is clocked through as many buffers as the registers and no leaf net
  # carries a long stub to a macro pin
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  set inputs [ct_leaf_buffer_inputs]
  if { ![llength $inputs] } {
    utl::error FLW 81 "no register leaf buffer found for the macro clock pins"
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
    foreach input $inputs {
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
    set buffer [odb::dbInst_create $block $master "clkbuf_macro_$index"]
    set net [odb::dbNet_create $block "clknet_macro_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$best getNet]
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED
    utl::info FLW 82 [format "%s/%s on %s behind %s, %.1f um from its leaf buffer" $inst_name $pin_name \
      [$buffer getName] [[$best getNet] getName] [expr { double($best_distance) / $dbu }]]
    incr index
  }
}
