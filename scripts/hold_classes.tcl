# HOLD BUFFERS BY CAUSE
# Reads one stage database (HOLD_CLASSES_ODB) and classes every hold buffer (instances named hold<N>) by
# the chain that it belongs to: the chain's source, found back through buffers and inverters, and the ends
# that it feeds, found forward through the chain and up to eight levels of logic. A chain is counted once,
# from its first buffer, and all its buffers go to its class. The classes, in order of precedence:
#   input port      the source is an input port (the port budgets' minimum input delay)
#   memory input    an SRAM or register file pin is among the ends
#   partition out   the source is a partition's output
#   scan hop        the only ends are scan inputs (SI)
#   clock gate      a clock gate's enable is among the ends
#   register        every other chain from a register or logic into register D pins
# Each line "CLASS buffers chains source -> ends" is followed by "GROUP class buffers chains" and a total.

read_db $::env(HOLD_CLASSES_ODB)
set block [ord::get_db_block]

proc hc_is_hold { inst } {
  return [regexp {^hold[0-9]+$} [$inst getName]]
}

proc hc_pin_kind { iterm } {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  if { [$master isBlock] && [$master getName] eq "urpf_lookup" } {
    return "partition:[regsub {\[\d+\]$} $pin {}]"
  }
  if { [$master isBlock] } {
    return memory
  }
  if { [$master isSequential] } {
    return "reg:$pin"
  }
  return ""
}

# Ends behind a combinational cell, through at most eight levels
proc hc_logic_ends { inst depth } {
  if { $depth > 8 } {
    return deep
  }
  set out {}
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if { [$load isOutputSignal] } {
        continue
      }
      set kind [hc_pin_kind $load]
      if { $kind eq "" } {
        set out [concat $out [hc_logic_ends [$load getInst] [expr { $depth + 1 }]]]
      } else {
        lappend out $kind
      }
    }
    if { [llength [[$iterm getNet] getBTerms]] > 0 } {
      lappend out "output port"
    }
  }
  return [lsort -unique $out]
}

# Ends of a chain, through its hold buffers
proc hc_chain_ends { net depth } {
  set out {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [hc_is_hold $inst] && $depth < 40 } {
      set out [concat $out [hc_chain_ends [[$inst findITerm Y] getNet] [expr { $depth + 1 }]]]
      continue
    }
    set kind [hc_pin_kind $iterm]
    if { $kind eq "" } {
      set out [concat $out [hc_logic_ends $inst 0]]
    } else {
      lappend out $kind
    }
  }
  if { [llength [$net getBTerms]] > 0 } {
    lappend out "output port"
  }
  return $out
}

# Source of a net, back through buffers and inverters
proc hc_source { net depth } {
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      return "input port"
    }
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { [$master isBlock] && [$master getName] eq "urpf_lookup" } {
      return partition
    }
    if { [$master isBlock] } {
      return memory
    }
    if { [$master isSequential] } {
      return register
    }
    if { $depth < 12 && ([hc_is_hold $inst] || [regexp {^(BUF|INV|HB)} [$master getName]]) } {
      set input [$inst findITerm A]
      if { $input ne "NULL" && [$input getNet] ne "NULL" } {
        return [hc_source [$input getNet] [expr { $depth + 1 }]]
      }
    }
    return logic
  }
  return none
}

proc hc_group { source ends } {
  if { $source eq "input port" } {
    return "input port"
  }
  if { [lsearch -exact $ends memory] >= 0 } {
    return "memory input"
  }
  if { $source eq "partition" } {
    return "partition out"
  }
  if { $ends eq {reg:SI} } {
    return "scan hop"
  }
  if { [lsearch -exact $ends reg:ENA] >= 0 } {
    return "clock gate"
  }
  return register
}

set classes {}
set class_buffers {}
set total 0
foreach inst [$block getInsts] {
  if { ![hc_is_hold $inst] } {
    continue
  }
  incr total
  set input [[$inst findITerm A] getNet]
  set first 1
  foreach iterm [$input getITerms] {
    if { [$iterm isOutputSignal] && [hc_is_hold [$iterm getInst]] } {
      set first 0
    }
  }
  if { !$first } {
    continue
  }
  set buffers 0
  set todo [list $inst]
  while { [llength $todo] > 0 } {
    set todo [lassign $todo member]
    incr buffers
    foreach iterm [[[$member findITerm Y] getNet] getITerms] {
      if { ![$iterm isOutputSignal] && [hc_is_hold [$iterm getInst]] } {
        lappend todo [$iterm getInst]
      }
    }
  }
  set source [hc_source $input 0]
  set ends [lsort -unique [hc_chain_ends [[$inst findITerm Y] getNet] 0]]
  set key [list $source $ends]
  dict incr classes $key
  dict incr class_buffers $key $buffers
}

set groups {}
set group_chains {}
set counted 0
foreach key [lsort [dict keys $classes]] {
  lassign $key source ends
  set buffers [dict get $class_buffers $key]
  set chains [dict get $classes $key]
  incr counted $buffers
  puts [format "CLASS %6d %6d %s -> %s" $buffers $chains $source [join $ends +]]
  set group [hc_group $source $ends]
  dict incr groups $group $buffers
  dict incr group_chains $group $chains
}
foreach group {"input port" "memory input" "partition out" "scan hop" "clock gate" register} {
  if { [dict exists $groups $group] } {
    puts [format "GROUP %-14s %6d %6d" $group [dict get $groups $group] [dict get $group_chains $group]]
  }
}
puts "TOTAL $total hold buffers, $counted in chains"
if { $counted != $total } {
  utl::error FLW 131 "hold classes: $counted of $total hold buffers are in a counted chain"
}
