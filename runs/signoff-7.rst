signoff-7: release 1.2, the mended drop counter through make signoff from an empty build
=========================================================================================

A fresh clone of ``dfc1681`` in a folder of its own, with ``build/`` a link to an empty folder, ran ``make signoff``: the partition from RTL to GDS, its views and ``signoff run`` on it at 8 threads, then the top from RTL through detailed routing at 6 threads. Its ECO stage would have stopped on its own guard (run record release12-run-1, Fix), so once the top's route stage had ended the run was stopped, the clone was fast-forwarded to ``1cbab27``, which changes only the ECO's swap session (``flow/urpf_top/eco_apply.tcl``), and ``make signoff`` ran again in the same build. Every stage whose inputs' content was unchanged was kept (the stamps reported only ``eco.hash`` and ``final.hash`` changed), and the top's ECO, GDS, views, ``signoff run`` on both levels and the own checks ran at ``1cbab27``. The run took 3 h 16 min 18 s from the first ``make signoff`` to the end of the own checks, 1 h 45 min 50 s of it before the stop. A scratch build of the same flow (release12-run-1's clone, its ECO stage redone with both ECO changes) ran beside it, and a CI run of ``1cbab27`` shared the machine for 36 minutes during the top's detailed routing and ECO.

The partition's RTL and flow are those of signoff-6, and its results are too: SIGNOFF PASS with 29 checks passed, setup +35.0 ps, hold +0.5 ps, 9,004 placed cells, 1,433.7 um2 and 51.8 mW, as there.

Stage lines
-----------

The top::

    [INFO FLW-0106] tree built: 4096 top clk registers, clock arrival 188.3 to 457.7 ps, mean 387.2 ps
    [INFO FLW-0106] groups balanced: 4096 top clk registers, clock arrival 474.2 to 507.9 ps, mean 488.5 ps
    [INFO FLW-0090] 4_cts: slow setup_wns_ps -1.1 setup_tns_ps -1.1 hold_wns_ps 23.0
    [INFO FLW-0090] 5_1_grt: slow setup_wns_ps 0.1 setup_tns_ps 0.0 hold_wns_ps 28.8
    [INFO FLW-0090] 5_eco_before: slow setup_wns_ps -22.7 setup_tns_ps -706.0 hold_wns_ps 27.4
    [INFO FLW-0110] ECO: 190 instances new, resized, moved or reconnected; 463 nets to reroute, 390 wires removed
    [INFO FLW-0090] 5_eco_after: slow setup_wns_ps -17.1 setup_tns_ps -185.2 hold_wns_ps 26.4
    [INFO FLW-0126] ECO: 1 slew and 0 capacitance violations on the extracted routes
    [INFO FLW-0120] ECO: 19 threshold swaps
    [INFO FLW-0090] 5_eco_swapped: slow setup_wns_ps 9.4 setup_tns_ps 0.0 hold_wns_ps 26.4

Everything up to global route repeats release12-run-1 line for line. With the port budgets read again on the extracted routes, the ECO starts from the same worst slack but a larger total (-706.0 against -701.3 ps), since the input paths now count from a later register, and its repairs leave -17.1 ps where release12-run-1's left -7.1 ps. The 19 threshold swaps, with hold buffers and registers kept out, end at +9.4 ps in the flow and +10.4 ps at sign-off. The one slew violation is the flow's own 60 ps limit at a partition data pin (``gen_port[0].u_lookup/scan_in[3]``, 60.03 ps).

Sign-off
--------

::

    SIGNOFF PASS urpf_lookup: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS urpf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both levels pass every check that applies, with the release 1.1 goals of both sign-off configurations. The ``record`` check compared both levels with ``runs/signoff.csv`` as recorded from signoff-6, within its 2%. ``signoff run --record`` on this run's build then wrote ``runs/signoff.csv`` again. The ``gatesim`` check ran every bench run, the new ``zeroing`` run among them, on the synthesized and the final netlists.

The own checks::

    OWN PASS scan_shift lookup     4 of 4 chains shift as traced
    OWN PASS scan_shift top        24 of 24 chains shift as traced
    OWN PASS reset_x               3 of 3 reset cases without X on 30 control outputs
    OWN PASS flat_timing top       func SS setup WNS 10.4 ps; hold WNS 7.7 ps at SS, 11.9 ps at TT,
                                   0.5 ps at FF; shift SS setup 74.8 ps, hold as func; partitions 14.0 ps
                                   before to 2.9 ps after the top's mean clock arrival (limit 30)
    OWN PASS targets               0 of 9 targets missed (partition hold buffers 648 of 9,004 cells,
                                   limit 800; top 1,570 of 25,376, limit 3,650; top SLVT 1.1%)

Stage times at the pinned thread counts, the top's detailed route and ECO shared with the scratch build and CI:

==============================  ================  ================
stage                           ``urpf_lookup``   ``urpf_top``
==============================  ================  ================
synthesis                       41 s              1 min 33 s
floorplan                       1 min 15 s        1 min 46 s
placement                       3 min 0 s         5 min 41 s
clock tree and repair           38 s              3 min 39 s
global route and repair         1 min 53 s        9 min 49 s
detailed route                  13 min 11 s       53 min 59 s
ECO, one round                  --                about 57 min
fill, final report, GDS         2 min 13 s        5 min 20 s
==============================  ================  ================

signoff-6 against signoff-7
---------------------------

=================================  ===============  ===============  ===============
figure                             top,             top,             partition,
                                   signoff-6        signoff-7        signoff-6 and -7
=================================  ===============  ===============  ===============
hold buffers                       1,730            1,570            648
placed cells                       25,508           25,376           9,004
cell area                          3,903.3 um2      3,891.3 um2      1,433.7 um2
power at TT, bench workload        254.1 mW         254.3 mW         51.8 mW
setup at SS, func                  +11.6 ps         +10.4 ps         +35.0 ps
setup in shift mode at SS          +29.6 ps         +74.8 ps         +3,635.0 ps
hold at FF (sign-off)              +2.8 ps          +7.9 ps          +0.5 ps
hold at SS and TT (sign-off)       +22.7, +13.9 ps  +26.4, +17.6 ps  +32.0, +15.8 ps
port register skew                 26.1 ps          29.2 ps          41.2 ps
clock skew (sign-off)              41.5 ps          49.7 ps          106.9 ps
mean clk latency at SS             441.4 ps         452.5 ps         298.1 ps
IR drop, worst rail                1.86%            1.86%            0.63%
wire length                        287,588 um       282,564 um       108,312 um
threshold swaps in the ECO         21               19               --
SLVT share                         1.5%             1.1%             0.0%
DRC, LVS                           clean            clean            clean
flat timing, setup at SS           +11.6 ps         +10.4 ps         --
flat timing, hold at SS, TT, FF    +15.1, +13.9,    +7.7, +11.9,     --
                                   +0.5 ps          +0.5 ps
=================================  ===============  ===============  ===============

Hold buffers are ``hold<N>`` instances counted in the final database (``make hold-classes``). By cause: 748 from an input port (755 in signoff-6), 64 into a memory (114), 75 from a partition output (79), 602 on scan hops only (721) and 81 into other register pins (61).

Timing views against flat timing
--------------------------------

``make view-margin`` on this build reads each level's input checks flat, on sign-off's netlists and extraction, and through the level's Liberty view, with every input 0 ps from its clock port, with and without the 5% derate. The views carry no derate, and a parent's derate does not reach their checks, so every input check read through a view is better than flat timing with the derate by the margins in the integration notes (What the views rest on). The top's inputs read 10.3 to 41.7 ps better in setup at SS, and in hold 8.6 to 33.5 ps at SS, 6.4 to 25.3 ps at TT and 8.6 to 32.8 ps at FF, of which 3.2 to 13.2 ps at FF remain without any derate, from the FF view's early capacitances. The partition's inputs read 14.8 to 22.6 ps better in setup at SS and 15.6 to 21.1 ps in hold at FF (5.8 to 9.1 ps without the derate). These margins exceed the top's own setup and hold slack, so paths across a view's inputs are judged by the flat timing check, as before. The report lines are in ``build/view_margin/<level>/report.txt``; the views were not compared with any other tool.

Not checked
-----------

- The hand-off views were gathered by ``make handoff`` from this run's build and read by no further step here.
- The SS and TT Liberty views carry the late clock-to-output arcs, so the top's sign-off reads hold at SS and TT on paths out of a partition optimistically; flat timing reads those paths at every corner.
- The SRAM and register file views are typical only, so every figure that rests on them is an estimate.
- The scratch build was compared with this run by its stage lines and sign-off figures, not byte for byte.
