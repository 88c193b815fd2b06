# MACRO CLOCK PINS
# The SRAMs go back on the register tree after it is built, in clock.tcl
ct_detach_macro_clocks
