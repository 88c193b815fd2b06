# PARTITION VIEWS
# One corner per session. The view of a placed partition has its wires estimated, and that of a partition
# with a clock tree its propagated clock.
set corner $::env(TOP_VIEW_CORNER)
set corner_tag [dict get { slow SS fast FF } $corner]
set library_dir $::env(PLATFORM_DIR)/lib/NLDM
set database $::env(TOP_PARTITION_ODB)

read_db $database
foreach group { AO INVBUF OA SIMPLE SEQ } {
  foreach flavour { LVT RVT SLVT } {
    foreach library_file [glob $library_dir/asap7sc7p5t_${group}_${flavour}_${corner_tag}_nldm_*] {
      read_liberty $library_file
    }
  }
}
foreach macro { fakeram7_256x32 fakeram_256x64 fakeram7_64x256 } {
  read_liberty $library_dir/$macro.lib
}
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc $::env(TOP_PARTITION_SDC)

regexp {^([0-9])_} [file tail $database] -> stage
if { $stage >= 3 } {
  estimate_parasitics -placement
}
if { $stage >= 4 } {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]
utl::info FLW 60 "partition view at $corner from [file tail $database]"

write_timing_model -library_name urpf_lookup_$corner $::env(TOP_VIEWS)/urpf_lookup_$corner.lib

# ABSTRACT
# The partition routes to M5, so the abstract blocks M1 to M5 over the whole outline, pins aside
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(TOP_VIEWS)/urpf_lookup.lef
}
