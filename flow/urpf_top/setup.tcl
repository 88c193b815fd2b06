# PARASITICS
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4 and above, so estimate it at M5.
set_wire_rc -clock -layer M5

# The platform gives M8 and M9 no resistance, which stops the grid analysis. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# FLOW LIBRARY
# The scan swap of the partition flow, and the top's own procedures
foreach library_file { scan.tcl top_floorplan.tcl top_scan.tcl } {
  source $::env(URPF_ROOT)/flow/lib/$library_file
}
