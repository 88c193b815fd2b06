# PARASITICS
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M5 to M7, so vertical clock wires
# are estimated at M5 and M7 and horizontal ones at M6.
set_wire_rc -clock -layers { M5 M6 M7 }

# The platform gives M8 and M9 no resistance, which stops the grid analysis. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# FLOW LIBRARY
# The scan swap, clock tree and stage reports of the partition flow, and the top's own procedures
foreach library_file { scan.tcl clock_tree.tcl stages.tcl top_floorplan.tcl top_scan.tcl top_clock.tcl } {
  source $::env(URPF_ROOT)/flow/lib/$library_file
}
