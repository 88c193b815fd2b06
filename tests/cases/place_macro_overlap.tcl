# Planted fault: the level 0 macro moved onto the ECMP macro
source [file join $::env(URPF_ROOT) flow lib floorplan.tcl]
set block [ord::get_db_block]
set level0 [fp_find_macro fakeram7_256x32 {level\W*0\W.*u_macro$}]
set ecmp [fp_find_macro fakeram7_64x256 {ecmp\.u_macro$}]
set box [$ecmp getBBox]
$level0 setPlacementStatus PLACED
$level0 setLocation [$box xMin] [$box yMin]
$level0 setPlacementStatus FIRM
