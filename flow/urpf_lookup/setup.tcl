source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4 and M5, so estimate it at M5.
set_wire_rc -clock -layer M5

foreach library_file [lsort [glob $::env(URPF_ROOT)/flow/lib/*.tcl]] {
  source $library_file
}
