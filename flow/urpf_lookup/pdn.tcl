# SUPPLY NETS
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# CORE GRID
# M1 and M2 rails on the cell rows, M5 straps across cells and macros. The M5 straps are the block's
# supply pins, where the top's grid lands from M6.
define_pdn_grid -name {core} -voltage_domains {CORE} -pins {M5}
add_pdn_stripe -grid {core} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M5} -width {0.12} -spacing {0.072} -pitch {5.4} -offset {0.300}
add_pdn_connect -grid {core} -layers {M1 M2}
add_pdn_connect -grid {core} -layers {M2 M5}

# MACRO GRID
# fakeram supplies are M4 stripes across the macro, reached from the M5 straps above
define_pdn_grid -name {macros} -voltage_domains {CORE} -macro -orient {R0 R180 MX MY} -halo {1.0 1.0 1.0 1.0} -default
add_pdn_connect -grid {macros} -layers {M4 M5}
