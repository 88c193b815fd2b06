source $::env(FLOW_VARS)
set ::env(SCRIPTS_DIR) $::env(FLOW_HOME)/scripts
source $::env(SCRIPTS_DIR)/util.tcl

set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
set design $::env(DESIGN_NAME)

# LIBRARIES
# One corner in this session, the partition's view of that corner among them. With several loaded, every
# view would get the slow clock-to-output.
set prefix [dict get { SS WC TT TC FF BC } $corner]
set library_files [concat $::env(${prefix}_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]
# The FF view serves hold, and is written from the early capacitances (flow/lib/view_libraries.tcl); the
# partition's FF view was written so too
if { $corner eq "FF" } {
  source $::env(URPF_ROOT)/flow/lib/view_libraries.tcl
  set library_files [vl_early_capacitance_libraries $library_files $views/hold_libraries]
}
foreach library_file $library_files {
  read_liberty $library_file
}
read_liberty $::env(VIEW_PARTITION)/urpf_lookup_$corner.lib
read_db $::env(VIEW_RESULTS)/6_final.odb

# PARASITICS
# ASAP7 has one set of extraction rules, so the SS session extracts and the other corners read its SPEF
set spef $views/$design.spef
if { $corner eq "SS" } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
}
read_spef $spef

# CONSTRAINTS
# write_timing_model counts the clock ports' driving cell into every arc, so the constraints are read
# with set_driving_cell ignored, and the views have ideal drivers
rename set_driving_cell view_set_driving_cell
proc set_driving_cell { args } { }
set ::clock_tree_built 1
read_sdc $::env(URPF_ROOT)/constraints/urpf_top.func.sdc
rename set_driving_cell {}
rename view_set_driving_cell set_driving_cell

# The constraints' set_load is only timed right once the SPEF is read again
read_spef $spef
set_propagated_clock [all_clocks]

# write_timing_model leaves every derate of the session out of the view: the partition's FF view came out
# byte for byte the same at 0.95 and 1.05 and without the memories' 10%. A parent's derate scales the
# view's delay arcs but not its setup and hold checks, so the clock insertion and input paths inside
# those checks carry no OCV.
set_timing_derate -early 1.0
set_timing_derate -late 1.0

# write_timing_model includes the source latency in the model
set_clock_latency -source 0 [all_clocks]

# TIMING VIEW
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib

# ABSTRACT, NETLIST, CONSTRAINTS
if { $corner eq "SS" } {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  write_verilog -remove_cells [find_physical_only_masters] $views/$design.v
  write_sdc -no_timestamp $views/$design.sdc
}
