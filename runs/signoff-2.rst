signoff-2: release 1.1 from a clean checkout in one make signoff
================================================================

A fresh clone of ``6fa534a`` in a folder of its own, with ``build/`` a link to an empty folder, ran ``make signoff`` with nothing started by hand: the partition from RTL to GDS and its views at 8 threads, ``signoff run`` on the partition, the top from RTL to GDS with its ECO stage and its views at 6 threads, ``signoff run`` on the top, then ``make own-checks``. The run took 2 h 15 min 52 s. Nothing else wrote into its build. Two CI runs on other clones shared the machine from 0 h 26 min to 1 h 5 min into the run, during the top's placement, tree, global route and detailed route; the flow repeats exactly at its pinned thread counts, so they changed its times, not its results.

Earlier starts of this release, each stopped at a cause that a later commit removes; none of their databases feeds this run:

- ``e37a240``, ``ada37c2``, ``e126526``, ``3e5d1b9`` and ``84fb97f``, in or after the partition's flow (run record release11-run-1).
- ``c82653e`` (run record release11-run-1): the partition's sign-off was open on the same items as here, and the top stopped in its ECO stage with EST-0104. Finished by hand, that top failed sign-off with 73 open nets, one hold miss and 22 slew misses, and flat timing found the partitions clocked up to 39.4 ps after the top's registers. The causes, each read on that run's databases, are in that record. Commits ``4b525c9``, ``7799536`` and ``3e24589`` remove them.
- ``3e24589``, in the top's ECO stage: a scratch copy of the top at the same commit, built on the partition of run release11-run-1 with its views written again (Liberty, LEF and register latency byte for byte equal to this run's), ran about 28 minutes ahead of that start's top and passed sign-off but for six rows of ``signoff/pending`` whose misses it no longer had. Sign-off fails a pending row that covers no miss, so the rows were removed (``6fa534a``) and the run started again.

==============================  ================  ================  ================  ================
stage                           ``urpf_lookup``,  ``urpf_lookup``,  ``urpf_top``,     ``urpf_top``,
                                signoff-1         signoff-2         signoff-1         signoff-2
==============================  ================  ================  ================  ================
synthesis                       28 s              27 s              1 min 11 s        59 s
floorplan                       58 s              51 s              1 min 24 s        1 min 4 s
placement                       2 min 50 s        2 min 17 s        4 min 49 s        4 min 4 s
clock tree and repair           52 s              37 s              5 min 33 s        3 min 10 s
global route and repair         2 min 9 s         1 min 52 s        7 min 55 s        7 min 30 s
detailed route                  12 min 56 s       10 min 7 s        40 min 28 s       37 min 24 s
ECO, one round                  --                --                41 min 8 s        39 min 39 s
fill, final report, GDS         1 min 29 s        1 min 9 s         3 min 56 s        4 min 10 s
views, three corners            51 s              38 s              1 min 49 s        1 min 50 s
``signoff run``                 3 min 41 s        2 min 42 s        13 min 48 s       12 min 40 s
own checks (both levels)        --                --                2 min 48 s        2 min 39 s
==============================  ================  ================  ================  ================

Stage lines
-----------

The partition::

    [INFO FLW-0021] scan stitch: 2090 flops in 4 chains by clock branch, 18 hops buffered
    [INFO FLW-0090] 4_cts_tree: slow setup_wns_ps 168.8 setup_tns_ps 0.0 hold_wns_ps -68.2
    [INFO FLW-0090] 4_cts: slow setup_wns_ps 57.8 setup_tns_ps 0.0 hold_wns_ps 25.3
    [INFO FLW-0090] 5_1_grt: slow setup_wns_ps 40.0 setup_tns_ps 0.0 hold_wns_ps 30.8
    [INFO DRT-0199]   Number of violations = 3194, 366, 210, 9, 0 (iterations 0 to 4)
    [INFO FLW-0128] register clock latency 261.6 ps (214.5 to 336.0 ps, 2090 registers) in urpf_lookup_latency.txt

The top::

    [INFO FLW-0106] tree built: 4096 top clk registers, clock arrival 186.7 to 469.8 ps, mean 388.3 ps
    [INFO FLW-0106] groups balanced: 4096 top clk registers, clock arrival 454.3 to 492.1 ps, mean 474.2 ps
    [INFO FLW-0090] 4_cts: slow setup_wns_ps 4.3 setup_tns_ps 0.0 hold_wns_ps 18.2
    [INFO RSZ-0038] Inserted 203 buffers in 149 nets.
    [INFO FLW-0090] 5_1_grt: slow setup_wns_ps -0.5 setup_tns_ps -0.5 hold_wns_ps 13.9
    [INFO DRT-0199]   Number of violations = 11676, 2687, 2093, 72, 12, 12, 0 (iterations 0 to 6)
    [INFO FLW-0090] 5_eco_before: slow setup_wns_ps -34.2 setup_tns_ps -917.2 hold_wns_ps 21.8
    [INFO FLW-0110] ECO: 139 instances new, resized, moved or reconnected; 362 nets to reroute, 295 wires removed
    [INFO DRT-0199]   Number of violations = 12007, 2520, 2077, 54, 5, 5, 0 (iterations 0 to 6)
    [INFO FLW-0090] 5_eco_after: slow setup_wns_ps -5.2 setup_tns_ps -45.3 hold_wns_ps 21.8
    [INFO FLW-0126] ECO: 0 slew and 0 capacitance violations on the extracted routes
    [INFO FLW-0120] ECO: 17 threshold swaps
    [INFO FLW-0090] 5_eco_swapped: slow setup_wns_ps 10.2 setup_tns_ps 0.0 hold_wns_ps 21.8
    [INFO FLW-0125] ECO: 17 swaps made on the routed database, 26145 nets keep their wires

The tree stage balances each partition on its registers' mean latency (261.6 ps): after balancing, the partitions' registers stood 13.7 ps before to 6.3 ps after the top's mean at SS on the placement estimate, and 12.5 to 30.6 ps before it after global route. The repair after global routing split 149 nets at 32 loads (203 buffers). The ECO's setup repair reached +8.0 ps on its estimate before routing every wire again, which read -5.2 ps; 17 threshold swaps, none on a register, closed it.

Sign-off
--------

::

    SIGNOFF OPEN urpf_lookup (not signed off): 27 passed; open: goals, record; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN urpf_top (not signed off): 28 passed; open: levels, record; not applicable: frozen, antenna, rebuilt, faults

The partition's ``goals`` check misses ``placed_cells`` (9,621 against the release 1.1 goal of 9,500) and passes its other goals, and the top's ``levels`` check carries that verdict. Both levels' ``record`` items were open because ``runs/signoff.csv`` held release 1.0's figures, which this release moves by design (cell count, cell area, wire length). Both are listed in ``signoff/pending``. ``signoff run --record`` on this run's build then wrote ``runs/signoff.csv`` from it, first the partition, then the top. Each of those two runs failed its ``record`` check only because the pending row no longer covered a miss, and the top's ``levels`` check read the partition's record run. With the two ``record`` rows taken out of ``signoff/pending`` (commit ``2bb8f54``), sign-off of the same build gave::

    SIGNOFF OPEN urpf_lookup (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN urpf_top (not signed off): 29 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults

The own checks::

    OWN PASS scan_shift lookup     4 chains of 516, 516, 529 and 529 flops, 0 wrong
    OWN PASS scan_shift top        24 chains, 0 wrong
    OWN PASS reset_x               3 of 3 reset cases without X on 30 control outputs
    OWN PASS flat_timing top       func SS setup WNS 10.2 ps, func FF hold WNS 0.1 ps, shift SS setup 77.8 ps;
                                   partitions 2.4 to 21.0 ps before the top's mean clock arrival (limit 30)
    OWN FAIL targets               lookup hold buffers: 1121 of 9621 cells, limit 800; the other 8 targets pass

The ``targets`` check fails on the partition's hold buffers (1,121 against the release 1.1 target of 800), which ``signoff/pending`` lists (row ``targets_lookup_hold_buffers``).

Release 1.0 against 1.1
-----------------------

=================================  ===============  ===============  ===============  ===============
figure                             partition,       partition,       top,             top,
                                   signoff-1        signoff-2        signoff-1        signoff-2
=================================  ===============  ===============  ===============  ===============
hold buffers, placement            0                0                451              0
hold buffers, tree stage           3,686            527              2,996            1,575
hold buffers, after global route   244              594              203              300
hold buffers, ECO                  --               --               0                65
hold buffers in all                3,930            1,121            3,650            1,940
placed cells                       12,407           9,621            27,014           25,524
cell area                          1,783.6 um2      1,488.0 um2      4,067.5 um2      3,903.1 um2
power at TT, bench workload        52.1 mW          52.0 mW          255.2 mW         254.5 mW
setup at SS, func                  +36.4 ps         +41.3 ps         +7.0 ps          +10.2 ps
hold at FF                         +11.1 ps         +0.2 ps          +13.0 ps         +4.7 ps
setup in shift mode at SS          +3,636.4 ps      +3,641.3 ps      +172.6 ps        +77.8 ps
port register skew at SS           30.2 ps          37.7 ps          27.0 ps          31.3 ps
clock skew (sign-off)              95.0 ps          106.4 ps         45.9 ps          59.6 ps
mean clk latency, SS and FF        265.3, 168.8 ps  274.1, 175.7 ps  421.3, 276.6 ps  444.1, 292.3 ps
IR drop, worst rail                0.70%            0.62%            1.86%            1.86%
wire length                        111,696 um       109,367 um       285,956 um       285,521 um
DRC, LVS                           clean            clean            clean            clean
=================================  ===============  ===============  ===============  ===============

Hold buffers are counted as ``hold<N>`` instances in each stage database, since the resizer's own count (RSZ-0032) starts again from zero when it undoes a buffer. Cells are counted without fill, tap and end cells.

The partition's worst hold path at FF, +0.2 ps, runs from ``table_data[16]`` to the feasible-mask staging registers of ``g_staging_mask[1]``, which are clocked behind the gated branch net that is routed round the mask column (hold-variants-1). Flat timing's worst hold path at FF, +0.1 ps, runs from ``drop_valid`` in partition 0 to the top's port retiming register ``gen_port[0].u_retime.drop_valid``.

The top's partitions stand 2.4 to 21.0 ps before the top's own mean clock arrival in flat timing, at SS and FF, against 22.4 to 39.4 ps after it at SS in the top finished by hand at ``c82653e``, whose tree was balanced on the midpoint of the partition view's clock tree paths.

Not checked
-----------

- The hand-off views were gathered by ``make handoff`` from this run's build and read by no further step here. Sign-off does not judge a Liberty view against its layout.
- Flat timing ran at SS for setup and FF for hold in both modes, not at TT.
- The SRAM and register file views are typical only, so every figure that rests on them is an estimate.
- The scratch top at ``3e24589`` was compared with this run by its stage lines, sign-off figures and own checks, which are equal; its databases were not compared byte for byte.
