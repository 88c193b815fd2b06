# VIEWS OF THE PLACED PARTITION
# For a top placed before the partition is routed (make place-top TOP_PARTITION_FROM=placed, as in CI).
# They carry the names of the routed partition's hand-off views. One corner per session. The view of a
# placed partition has its wires estimated, and that of a partition
# with a clock tree its propagated clock.
set corner_tag $::env(TOP_VIEW_CORNER)
set corner [dict get { SS slow TT typical FF fast } $corner_tag]
set library_dir $::env(PLATFORM_DIR)/lib/NLDM
set database $::env(TOP_PARTITION_ODB)

read_db $database
set library_files {}
foreach group { AO INVBUF OA SIMPLE SEQ } {
  foreach flavour { LVT RVT SLVT } {
    lappend library_files {*}[glob $library_dir/asap7sc7p5t_${group}_${flavour}_${corner_tag}_nldm_*]
  }
}
foreach macro { fakeram7_256x32 fakeram_256x64 fakeram7_64x256 } {
  lappend library_files $library_dir/$macro.lib
}
# The FF view serves hold, and is written from the early capacitances (flow/lib/view_libraries.tcl)
if { $corner_tag eq "FF" } {
  source $::env(URPF_ROOT)/flow/lib/view_libraries.tcl
  set library_files [vl_early_capacitance_libraries $library_files $::env(TOP_VIEWS)/hold_libraries]
}
foreach library_file $library_files {
  read_liberty $library_file
}
source $::env(PLATFORM_DIR)/setRC.tcl
# The partition's SDC drives its clock port through a buffer, which write_timing_model would count into
# every arc (about 25 ps, which hides hold at the top), so the views are written from a copy without it
set sdc_in [open $::env(TOP_PARTITION_SDC)]
set sdc_lines [split [read $sdc_in] "\n"]
close $sdc_in
set clock_driver [lsearch -regexp $sdc_lines {^set_driving_cell .*\[get_ports clk\]$}]
if { $clock_driver < 0 } {
  utl::error FLW 61 "no driving cell on the clock port in $::env(TOP_PARTITION_SDC)"
}
set view_sdc $::env(TOP_VIEWS)/urpf_lookup_$corner_tag.sdc
set sdc_out [open $view_sdc w]
puts $sdc_out [join [lreplace $sdc_lines $clock_driver $clock_driver] "\n"]
close $sdc_out
read_sdc $view_sdc

regexp {^([0-9])_} [file tail $database] -> stage
if { $stage >= 3 } {
  estimate_parasitics -placement
}
if { $stage >= 4 } {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]
utl::info FLW 60 "partition view at $corner from [file tail $database]"

# The registers' mean clock latency, on which the top balances its tree, as the routed partition's views
# give it: at SS with the partition's derates
if { $corner == "slow" } {
  source $::env(URPF_ROOT)/flow/lib/clock_tree.tcl
  ct_write_register_latency $::env(TOP_VIEWS)/urpf_lookup_latency.txt
}

write_timing_model -library_name urpf_lookup_$corner_tag $::env(TOP_VIEWS)/urpf_lookup_$corner_tag.lib

# ABSTRACT
# The partition routes to M5, so the abstract blocks M1 to M5 over the whole outline, pins aside
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(TOP_VIEWS)/urpf_lookup.lef
}
