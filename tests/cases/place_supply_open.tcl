# Planted fault: the ECMP macro's VDD pin taken off its net
source [file join $::env(URPF_ROOT) flow lib floorplan.tcl]
set ecmp [fp_find_macro fakeram7_64x256 {ecmp\.u_macro$}]
[$ecmp findITerm VDD] disconnect
