signoff-1: both levels from a clean checkout in one make signoff
================================================================

A fresh clone of ``a229a66`` in a folder of its own, with ``build/`` a link to an empty folder, ran ``make signoff`` with nothing started by hand: the partition from RTL to GDS and its views at 8 threads, the top from RTL to GDS with its ECO stage and its views at 6 threads, ``signoff run`` on each level, then ``make own-checks``. The run took 2 h 31 min 42 s. Nothing else wrote into its build.

==============================  ================  ==============
stage                           ``urpf_lookup``   ``urpf_top``
==============================  ================  ==============
platform copy, partition views  2 s               4 s
synthesis                       28 s              1 min 11 s
floorplan                       58 s              1 min 24 s
placement                       2 min 50 s        4 min 49 s
clock tree and repair           52 s              5 min 33 s
global route and repair         2 min 9 s         7 min 55 s
detailed route                  12 min 56 s       40 min 28 s
ECO, one round                  --                41 min 8 s
fill, final report, GDS         1 min 29 s        3 min 56 s
views, three corners            51 s              1 min 49 s
``signoff run``                 3 min 41 s        13 min 48 s
own checks (both levels)        --                2 min 48 s
==============================  ================  ==============

Stage lines
-----------

The partition::

    [INFO FLW-0090] 4_cts_tree: slow setup_wns_ps 101.8 setup_tns_ps 0.0 hold_wns_ps -63.4
    [INFO RSZ-0032] Inserted 3686 hold buffers.
    [INFO FLW-0090] 4_cts: slow setup_wns_ps 46.9 setup_tns_ps 0.0 hold_wns_ps 35.6
    [INFO FLW-0090] 5_1_grt: slow setup_wns_ps 44.9 setup_tns_ps 0.0 hold_wns_ps 32.5
    [INFO DRT-0199]   Number of violations = 3104, 521, 316, 27, 0 (iterations 0 to 4)

The top::

    [INFO FLW-0106] tree built: 4096 top clk registers, clock arrival 187.1 to 460.7 ps, mean 389.5 ps
    [INFO FLW-0106] groups balanced: 4096 top clk registers, clock arrival 444.6 to 473.6 ps, mean 457.7 ps
    [INFO FLW-0090] 4_cts: slow setup_wns_ps 6.3 setup_tns_ps 0.0 hold_wns_ps -43.9
    [INFO FLW-0090] 5_1_grt: slow setup_wns_ps -25.4 setup_tns_ps -25.4 hold_wns_ps 39.0
    [INFO DRT-0199]   Number of violations = 11493, 2445, 2026, 62, 7, 7, 0 (iterations 0 to 6)
    [INFO FLW-0090] 5_eco_before: slow setup_wns_ps -36.6 setup_tns_ps -841.0 hold_wns_ps 37.8
    [INFO FLW-0117] ECO: net scan_out[22] renamed scan_out_22_internal
    [INFO RSZ-0051] Resized 121 instances: 2 up, 0 up match, 0 down, 119 VT
    [INFO FLW-0090] 5_eco_after: slow setup_wns_ps -8.3 setup_tns_ps -23.4 hold_wns_ps 37.4
    [INFO FLW-0090] 5_eco_swapped: slow setup_wns_ps 7.0 setup_tns_ps 0.0 hold_wns_ps 37.4

Global routing left no overflow at either level.

Sign-off
--------

::

    SIGNOFF PASS urpf_lookup: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS urpf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The ``goals`` check now includes the outline goals on ``die_area_um2``: 20,148.0 um2 for the partition (20,100 to 20,200) and 106,551.5 um2 for the top (106,400 to 106,700). The ``record`` check passed at both levels against the figures recorded from lookup-route-4 and top-route-4. The own checks::

    OWN PASS scan_shift lookup     4 chains, 0 wrong
    OWN PASS scan_shift top        24 chains, 0 wrong
    OWN PASS reset_x               three reset orders, 0 unknown samples
    OWN PASS flat_timing top       func SS setup WNS 1.6 ps, func FF hold WNS 12.3 ps
    OWN PASS targets               SLVT 0.3% and 0.9%, IR drop 0.697% + 1.857% = 2.554% of 3.0%
    own checks: 0 failed

Repeatability
-------------

Every figure repeated. Of the 95 figures in the partition's sign-off report and the 103 in the top's, only ``rtl_simulation_s``, the wall time of the RTL simulation, differs from the reports of lookup-route-4 and top-route-4. The own checks' logs are the same line for line, apart from the folder names. The partition's ``4_cts.odb``, ``5_route.odb`` and ``6_final.odb`` are the same files, bit for bit, as those of lookup-route-4, and so are the top's ``4_cts.odb``, ``5_route_pre_eco.odb``, ``6_final.def`` and ``6_final.v`` as those of top-route-4. The top's ``5_route.odb`` differs in its bytes while the DEF and the netlist written from it do not. We did not look further into that difference.

=============================  ===============  ===============  ===============  ===============
figure                         lookup-route-4   signoff-1        top-route-4      signoff-1
=============================  ===============  ===============  ===============  ===============
setup at SS                    +36.4 ps         +36.4 ps         +7.0 ps          +7.0 ps
hold at FF                     +11.1 ps         +11.1 ps         +13.0 ps         +13.0 ps
setup in shift mode at SS      +3,636.4 ps      +3,636.4 ps      +172.6 ps        +172.6 ps
port register skew at SS       30.2 ps          30.2 ps          27.0 ps          27.0 ps
clock skew (sign-off)          95.0 ps          95.0 ps          45.9 ps          45.9 ps
IR drop, worst rail            0.70%            0.70%            1.86%            1.86%
power at TT                    52.1 mW          52.1 mW          255.2 mW         255.2 mW
synthesized cells              7,773            7,773            22,042           22,042
placed cells                   12,407           12,407           27,014           27,014
cell area                      1,783.6 um2      1,783.6 um2      4,067.5 um2      4,067.5 um2
die area                       20,148.0 um2     20,148.0 um2     106,551.5 um2    106,551.5 um2
DRC, LVS                       clean            clean            clean            clean
=============================  ===============  ===============  ===============  ===============

After the run
-------------

In the same folder, ``make handoff`` gathered every view of both levels into ``build/handoff/`` in 1 min 7 s and ran no stage again, and ``make picture-top`` drew the same picture as the one committed. The stamps hash each input file by its absolute path, so a checkout in another folder builds every stage again. That repeats work but never skips it.

After the commits that followed ``a229a66`` (documents, run records, the CI runner, the hand-off and picture targets), ``make signoff`` ran again in the same folder at ``aa6bbb4``. It ran no stage again, and in 19 minutes ``signoff run`` passed both levels and the own checks passed, with every figure as above except the simulation's wall time.
