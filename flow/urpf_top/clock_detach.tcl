# MACRO CLOCK PINS
# The memories and the partitions go back on the tree after it is built, in clock.tcl
top_detach_macro_clocks
