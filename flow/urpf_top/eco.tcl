source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_pre_eco.odb 5_route_pre_eco.sdc

source $::env(FASTROUTE_TCL)
stage_read_derates $::env(URPF_ROOT)/constraints/urpf_top.func.sdc
set_propagated_clock [all_clocks]

proc eco_elapsed { step } {
  set now [clock seconds]
  utl::info FLW 111 [format "ECO %s: %d s" $step [expr { $now - $::eco_mark }]]
  set ::eco_mark $now
}
set ::eco_mark [clock seconds]

# PARASITICS
# One set of extraction rules serves both corners
proc eco_read_spef { spef } {
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}
proc eco_extract { name } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  eco_read_spef $::env(RESULTS_DIR)/$name.spef
}
define_process_corner -ext_model_index 0 X
eco_extract 5_eco_before

# PORT BUDGETS ON THE ROUTED TREE
# The port budgets' reference registers were chosen when the tree was built, and balancing and routing
# move their clock arrival away from the mean. Sign-off chooses again on the final database, so the
# constraints are read again on the extracted routes. With the reference of the tree stage the ECO ended
# at +10.1 ps of setup, where sign-off, with a register of its own choice, read +1.3 ps from scan_in[7]
# (run record release12-run-1).
set ::clock_tree_built 1
read_sdc $::env(URPF_ROOT)/constraints/urpf_top.flow.sdc
set_propagated_clock [all_clocks]
stage_report_timing 5_eco_before
eco_elapsed "extraction and report before"

# PORT NAMES
# A net that keeps a port's name after the port has moved to an output buffer is written into the netlist
# as that port's bit, which then has two drivers and a loop through the buffer. Such a net is renamed.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if { $net ne "NULL" && $net ne [$bterm getNet] } {
    $net rename "[regsub -all {[][]} [$bterm getName] _]internal"
    utl::info FLW 117 "ECO: net [$bterm getName] renamed [$net getName]"
  }
}

# GLOBAL ROUTER
# The resizer takes the routed nets' pins from the global router, which this session has not run: its
# first move stopped with signal 11 in GlobalRouter::addDirtyNet or getPinGridPositions. The router runs
# here once, and every net gets back the guides that detailed routing followed.
proc eco_guides { net } {
  # The net's global route guides as a list that eco_put_guides takes
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  return $guides
}
proc eco_put_guides { saved } {
  # Gives each named net of the dictionary its saved guides instead of its present ones
  set block [ord::get_db_block]
  dict for { name guides } $saved {
    set net [$block findNet $name]
    $net clearGuides
    foreach guide $guides {
      lassign $guide layer via_layer x_min y_min x_max y_max congested jumper terminal
      set created [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x_min $y_min $x_max $y_max] $congested]
      $created setIsJumper $jumper
      $created setIsConnectedToTerm $terminal
    }
  }
}
set eco_guides [dict create]
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    dict set eco_guides [$net getName] [eco_guides $net]
  }
}
global_route -congestion_iterations 30
eco_put_guides $eco_guides
eco_elapsed "global route for the resizer"

# PLACES AND PINS BEFORE THE EDITS
# A swap between threshold flavors keeps the layout, so it needs no new wires
proc eco_signature { inst } {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" } {
      lappend pins [[$iterm getMTerm] getName] [$net getName]
    }
  }
  set footprint [regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] ""]
  return [list [$inst getLocation] $footprint $pins]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [eco_signature $inst]
}
remove_fillers

# SCAN OUTPUTS
# A port whose net already comes from a buffer with no other load keeps it
foreach bterm [$block getBTerms] {
  if { ![string match scan_out* [$bterm getName]] || [$bterm getIoType] ne "OUTPUT" } {
    continue
  }
  set iterms [[$bterm getNet] getITerms]
  if { [llength $iterms] == 1 } {
    set driver [[[lindex $iterms 0] getInst] getMaster]
    if { [string match BUF* [$driver getName]] } {
      continue
    }
  }
  stage_buffer_outputs [string map {[ \\[ ] \\]} [$bterm getName]] BUFx4_ASAP7_75t_L
}

# REPAIRS
# The resizer estimates each net that it changes from placement and keeps the extracted values of the
# others. Without estimates it warns EST-0027 and, as the library has no wire load model, times a changed
# net without its wire. The estimates must follow the last edit outside the resizer, or repair stops with
# EST-0104.
estimate_parasitics -placement
eco_read_spef $::env(RESULTS_DIR)/5_eco_before.spef

# Every wire is routed again after the edits, so setup is repaired with a margin. The repair is bounded
# by its share of the failing endpoints. Slew repair keeps the fanout limit of the stages after global
# routing (route.tcl): at 100 loads its placement estimate read 155 ps where the routed net read 339.
set_max_fanout $::env(TOP_MAX_FANOUT) [current_design]
repair_design
eco_elapsed "repair_design"
repair_timing -setup -setup_margin 8 -repair_tns 20 -max_iterations 150 -verbose
eco_elapsed "setup repair"

# The resizer replaces the extracted values of every net around a swapped or resized cell by estimates,
# which put the counters' hold at FF 14 ps below the extracted value (-41.4 against -27.5 ps). The nets
# themselves are unchanged, so their extracted values are read again before hold repair.
eco_read_spef $::env(RESULTS_DIR)/5_eco_before.spef
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin 10 -max_buffer_percent 60 -verbose
eco_elapsed "hold repair"

# LEGALIZATION
# Cells that kept their footprint stay where they are
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name] } {
    continue
  }
  if { [lindex [dict get $before $name] 1] eq [lindex [eco_signature $inst] 1] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# NETS TO REROUTE
# Every net on an instance that is new, resized, moved or connected otherwise. A removed buffer leaves its
# loads connected otherwise, so their net is caught too.
set touched [dict create]
set changed_insts 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [dict get $before $name] eq [eco_signature $inst] } {
    continue
  }
  incr changed_insts
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}
foreach bterm [$block getBTerms] {
  if { [string match scan_out* [$bterm getName]] } {
    dict set touched [[$bterm getNet] getName] [$bterm getNet]
  }
}
set wires 0
dict for { name net } $touched {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    incr wires
  }
}
utl::info FLW 110 "ECO: $changed_insts instances new, resized, moved or reconnected; [dict size $touched] nets to reroute, $wires wires removed"
eco_elapsed "legalization"

# GLOBAL ROUTES
# Repair under incremental global routing stopped with GRT-0703 on a buffered net, and an incremental
# route started after the edits routed none of the new nets. So the nets are routed globally in full, and
# the untouched nets get their stored guides back, which keeps their routes close to the extracted ones.
set saved [dict create]
foreach net [$block getNets] {
  if { [dict exists $touched [$net getName]] || [$net isSpecial] } {
    continue
  }
  dict set saved [$net getName] [eco_guides $net]
}
global_route -congestion_iterations 30 -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
eco_put_guides $saved
set unguided 0
dict for { name net } $touched {
  if { ![llength [$net getGuides]] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    incr unguided
  }
}
if { $unguided } {
  utl::error FLW 116 "ECO: $unguided rerouted nets have no global route"
}
utl::info FLW 115 "ECO: [dict size $saved] nets keep their guides"

# With the old wires in place the detailed router took them for obstructions (740,000 violations halfway
# through its first pass), so every signal wire is routed again along the guides
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
eco_elapsed "global route"

# DETAILED ROUTE
# The router can stop with DRT-1231 on a pin of an untouched net next to a new cell. The wires of the nets
# it names are destroyed too, and they are routed again after a new global route.
set route_report $::env(REPORTS_DIR)/5_eco_drc.rpt
set route_arguments [list -output_drc $route_report -output_maze $::env(RESULTS_DIR)/maze_eco.log \
  -droute_end_iter 64 -verbose 1]
file delete $route_report
set attempt 1
while { [catch { detailed_route {*}$route_arguments } message] } {
  if { ![string match *1231* $message] || $attempt == 4 } {
    error $message
  }
  set named 0
  foreach word [regsub -all {[(),.:']} $message " "] {
    set net [$block findNet $word]
    if { $net eq "NULL" && [regexp {^(.+)/([^/]+)$} $word -> inst_name pin_name] } {
      set inst [$block findInst $inst_name]
      if { $inst ne "NULL" && [$inst findITerm $pin_name] ne "NULL" } {
        set net [[$inst findITerm $pin_name] getNet]
      }
    }
    if { $net eq "NULL" || $net eq "" || [$net isSpecial] } {
      continue
    }
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
    incr named
  }
  if { !$named } {
    error "no net found in: $message"
  }
  utl::warn FLW 112 "ECO: detailed route attempt $attempt stopped on an untouched pin, $named more nets unrouted"
  incr attempt
}
eco_elapsed "detailed route"

# Rerouted nets can break antenna rules again
if { [check_antennas] } {
  repair_antennas
  detailed_route {*}$route_arguments
  if { [check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas.log] } {
    utl::error FLW 114 "ECO: antenna violations left after repair"
  }
}
eco_elapsed "antenna check"

set stream [open $route_report]
set violations [regexp -all -line {^\s*violation type:} [read $stream]]
close $stream
if { $violations } {
  utl::error FLW 113 "ECO: $violations routing violations left, see $route_report"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The database is written before extraction, which drops the router's patches
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
eco_extract 5_eco_after
stage_report_timing 5_eco_after
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/5_eco_after_electrical.rpt
utl::info FLW 126 "ECO: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations on the extracted routes"
eco_elapsed "extraction and report after"

# The make stage checks for this file, since the flow pipes the session through tee
close [open $::env(RESULTS_DIR)/5_4_eco.done w]
