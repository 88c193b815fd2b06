# FLOW COPIES OF THE PARTITION'S VIEWS
# The top's flow times the partitions on copies of their SS and FF views whose data inputs carry a
# max_transition (flow/lib/view_libraries.tcl, INPUT TRANSITION AT A PARTITION'S PINS).
source $::env(URPF_ROOT)/flow/lib/view_libraries.tcl
set folder $::env(TOP_PARTITION)
file mkdir $folder/flow
foreach corner { SS FF } {
  set copy $folder/flow/urpf_lookup_$corner.lib
  file copy -force $folder/urpf_lookup_$corner.lib $copy
  vl_limit_input_transition $copy 60
}
