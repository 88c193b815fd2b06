run,date,commit,block,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
lookup-place-1,2026-12-24,bc9e5a9,urpf_lookup,placement,103.2,0,,,,
top-place-1,2026-12-24,349a02a,urpf_top,placement,-195.0,-648,-11.4,,,
top-place-2,2026-12-24,fa04fb1,urpf_top,placement,0.7,0,0.0,,,
lookup-cts-1,2026-12-24,work before 5d1e1e7,urpf_lookup,cts,56.4,0,9.2,,,1706
lookup-route-1,2026-12-24,work before 5d1e1e7,urpf_lookup,detailed route (stopped),0.8,0,-59.5,0,7,
lookup-cts-2,2026-12-24,work before 5d1e1e7,urpf_lookup,cts,10.5,0,9.8,,,1761
lookup-route-2,2026-12-24,work before 5d1e1e7,urpf_lookup,global route (stopped),0.5,0,-27.3,0,,
lookup-route-3,2026-12-24,work before 5d1e1e7,urpf_lookup,final,23.7,0,-1.8,0,0,1803
lookup-cts-3,2026-12-24,work before 5d1e1e7,urpf_lookup,cts,46.9,0,20.0,,,1765
lookup-route-4,2026-12-24,5d1e1e7,urpf_lookup,final,36.4,0,11.1,0,0,1784
top-place-3,2026-12-24,work on e3c1f75,urpf_top,placement,23.6,0,-0.0,,,3487
top-cts-1,2026-12-24,work on e3c1f75,urpf_top,cts,0.6,0,-49.4,,,4032
top-route-1,2026-12-24,work on e3c1f75,urpf_top,global route (detailed route failed),-9.3,-45.8,15.5,0,,4127
top-cts-2,2026-12-24,work on e3c1f75,urpf_top,cts,0.3,0,12.5,,,4038
top-route-2,2026-12-24,work on e3c1f75,urpf_top,global route,-29.5,-4156,18.0,0,,4081
top-cts-3,2026-12-24,702c2a9,urpf_top,cts,-1.3,-1.7,-15.2,,,4032
top-route-3,2026-12-24,702c2a9,urpf_top,final (signoff),-48.1,-9564,-16.7,0,0,4091
top-cts-4,2026-12-24,trial on 702c2a9,urpf_top,cts (stopped in repair),-239.7,-153384,-255.7,,,
top-cts-5,2026-12-24,trial on d259b44,urpf_top,global route,1.1,0,20.0,0,,
top-route-4,2026-12-24,0674f0a,urpf_top,final (signoff),7.0,0,13.0,0,0,4068
lookup-hold-study-1,2026-12-24,study on a229a66,urpf_lookup,cts (study),46.9,0,20.0,,,1765
signoff-1,2026-12-24,a229a66,urpf_lookup,final (make signoff),36.4,0,11.1,0,0,1784
signoff-1,2026-12-24,a229a66,urpf_top,final (make signoff),7.0,0,13.0,0,0,4068
hold-variants-1,2026-12-25,scratch variant v9 of e126526,urpf_lookup,cts (variant),55.6,0,-6.0,,,1492
hold-variants-1,2026-12-25,scratch variant t1 of e37a240,urpf_top,cts (variant),4.5,0,-11.3,,,3828
release11-run-1,2026-12-25,c82653e,urpf_lookup,final (make signoff),41.3,0,0.2,0,0,1488
release11-run-1,2026-12-25,c82653e (ECO swaps by hand),urpf_top,final (signoff FAIL),16.3,0,-0.6,0,,3898
signoff-2,2026-12-25,6fa534a,urpf_lookup,final (make signoff),41.3,0,0.2,0,0,1488
signoff-2,2026-12-25,6fa534a,urpf_top,final (make signoff),10.2,0,4.7,0,0,3903
hold-variants-2,2026-12-25,scratch variant vK of 8a8c939,urpf_lookup,global route (variant),54.5,0,10.0,,,1434
signoff-3,2026-12-25,bffec47,urpf_lookup,final (make signoff),35.0,0,0.5,0,0,1434
signoff-3,2026-12-25,bffec47,urpf_top,final (make signoff),11.8,0,8.7,0,0,3930
signoff-4,2026-12-25,067c23a,urpf_lookup,final (make signoff),35.0,0,0.5,0,0,1434
signoff-4,2026-12-25,067c23a,urpf_top,final (make signoff),12.1,0,5.4,0,0,3938
signoff-5,2026-12-26,ea6404d,urpf_lookup,final (make signoff),35.0,0,0.5,0,0,1434
signoff-5,2026-12-26,ea6404d,urpf_top,final (make signoff),10.3,0,2.6,0,0,3947
top-memory-clock-1,2026-12-26,scratch variant c of 87154d9,urpf_top,global route (variant),-0.8,-0.8,-3.8,0,,3884
signoff-6,2026-12-26,5849d6e,urpf_lookup,final (make signoff),35.0,0,0.5,0,0,1434
signoff-6,2026-12-26,5849d6e,urpf_top,final (make signoff),11.6,0,2.8,0,0,3903
release12-run-1,2026-12-26,scratch 9c8f204 with the drop counter of cfe4c66,urpf_lookup,final (make signoff),35.0,0,0.5,0,0,1434
release12-run-1,2026-12-26,scratch 9c8f204 with the drop counter of cfe4c66,urpf_top,final (make signoff; goals failed),1.3,0,7.6,0,0,3891
signoff-7,2026-12-26,1cbab27,urpf_lookup,final (make signoff),35.0,0,0.5,0,0,1434
signoff-7,2026-12-26,1cbab27,urpf_top,final (make signoff),10.4,0,7.9,0,0,3891
