source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4 and M5, so estimate it at M5.
set_wire_rc -clock -layer M5

# The partition's own libraries by name. flow/lib also holds the top's procedures and the placement checks.
foreach library { floorplan scan clock_tree stages } {
  source $::env(URPF_ROOT)/flow/lib/$library.tcl
}
