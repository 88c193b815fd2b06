# OUTLINE
# The die is three times as wide as it is high, and its height is the partition's plus the port band
set geometry [top_geometry]
set ::env(DIE_AREA) [dict get $geometry die]
set ::env(CORE_AREA) [dict get $geometry core]
utl::info FLW 50 "die [dict get $geometry die], core [dict get $geometry core], west column [dict get $geometry column], channel [format %.3f [dict get $geometry channel]] um"
