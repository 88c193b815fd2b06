release11-run-1: release 1.1 from a clean checkout, stopped in the top's ECO stage
===================================================================================

A fresh clone of ``c82653e`` in a folder of its own, with ``build/`` a link to an empty folder, ran ``make signoff`` with nothing started by hand: the partition from RTL to GDS and its views at 8 threads, ``signoff run`` on the partition, then the top at 6 threads. The top stopped in its ECO stage after 1 h 57 min of the run, so the top has no 1.1 sign-off, and ``make own-checks`` did not run. Release 1.0 (``a229a66``, run signoff-1) stays the signed-off release.

Five earlier starts of this release were stopped, each at a cause that a later commit removes, and none of their databases feeds this run:

- ``e37a240``, after the partition's global route: the feasible-mask SRAM's clock buffer was legalised on the far side of its macro column, and hold repair after global route needed about 1,740 buffers (run record hold-variants-1).
- ``ada37c2``, early in the partition's flow: a scratch variant of the same flow showed the same kind of detour on the gated tree's branch net at global route.
- ``e126526``, after the partition's global route: an 88 um scan hop loaded a functional register's output and left +24.5 ps of setup.
- ``3e5d1b9``, after the partition's sign-off: ``scan_in[3]`` to the first flop of a gated chain missed setup by 17.1 ps, and that port register sat 75.2 ps off the mean clock at SS.
- ``84fb97f``, after the partition's sign-off: one buffer input at 320.2 ps of slew against 320 ps.

==============================  ================  ================  ================  ================
stage                           ``urpf_lookup``,  ``urpf_lookup``,  ``urpf_top``,     ``urpf_top``,
                                signoff-1         this run          signoff-1         this run
==============================  ================  ================  ================  ================
synthesis                       28 s              24 s              1 min 11 s        1 min 7 s
floorplan                       58 s              45 s              1 min 24 s        1 min 6 s
placement                       2 min 50 s        2 min 37 s        4 min 49 s        4 min 1 s
clock tree and repair           52 s              30 s              5 min 33 s        2 min 54 s
global and detailed route       15 min 5 s        11 min 34 s       48 min 23 s       43 min 10 s
ECO, one round                  --                --                41 min 8 s        stopped at 44 min
fill, final report, GDS         1 min 29 s        1 min 13 s        3 min 56 s        --
views, three corners            51 s              38 s              1 min 49 s        --
``signoff run``                 3 min 41 s        2 min 51 s        13 min 48 s       --
==============================  ================  ================  ================  ================

Partition
---------

::

    [INFO FLW-0021] scan stitch: 2090 flops in 4 chains by clock branch, 18 hops buffered
    [INFO FLW-0090] 4_cts_tree: slow setup_wns_ps 168.8 setup_tns_ps 0.0 hold_wns_ps -68.2
    [INFO FLW-0090] 4_cts: slow setup_wns_ps 57.8 setup_tns_ps 0.0 hold_wns_ps 25.3
    [INFO FLW-0090] 5_1_grt: slow setup_wns_ps 40.0 setup_tns_ps 0.0 hold_wns_ps 30.8
    [INFO DRT-0199]   Number of violations = 3194, 366, 210, 9, 0 (iterations 0 to 4)
    SIGNOFF OPEN urpf_lookup (not signed off): 27 passed; open: goals, record; not applicable: frozen, antenna, rebuilt, levels, faults

Every check passed but two that stand in ``signoff/pending``. The ``goals`` check misses ``placed_cells`` (9,621 against 9,500) and passes the other release 1.1 goals. The ``record`` check compares against release 1.0's figures, which this release moves by design (cell count, cell area, wire length). The run was not recorded with ``--record``, because the top has no figures of this release yet.

=================================  ===============  ===============
figure                             signoff-1        this run
=================================  ===============  ===============
hold buffers, tree stage           3,686            527
hold buffers, after global route   244              594
hold buffers in all                3,930            1,121
placed cells                       12,407           9,621
cell area                          1,783.6 um2      1,488.0 um2
power at TT, bench workload        52.1 mW          52.0 mW
setup at SS, func                  +36.4 ps         +41.3 ps
hold at FF                         +11.1 ps         +0.2 ps
setup in shift mode at SS          +3,636.4 ps      +3,641.3 ps
port register skew at SS           30.2 ps          37.7 ps
clock skew (sign-off)              95.0 ps          106.4 ps
mean clk latency, SS and FF        265.3, 168.8 ps  274.1, 175.7 ps
IR drop, worst rail                0.70%            0.62% (4.4 mV)
wire length                        111,696 um       109,367 um
DRC, LVS                           clean            clean
=================================  ===============  ===============

Hold buffers are counted as ``hold<N>`` instances in each stage database, since the resizer's own count (RSZ-0032) starts again from zero when it undoes a buffer. Of the 1,121, 432 end on SRAM inputs alone, 229 on SRAM inputs and D pins, 255 on D pins, 187 on SI pins and 18 elsewhere (each followed through logic to the pins at the end of its chain, on ``6_final.odb``). The chains hold 516, 516, 529 and 529 flops and cross between the trees 0, 0, 1 and 1 times.

The worst hold path at FF, +0.2 ps, runs from ``table_data[16]`` to the feasible-mask staging registers of ``g_staging_mask[1]``, which are clocked behind the gated branch net that is routed round the mask column (hold-variants-1). At SS on the routed database with its SPEF, the SRAM clock feed buffers see 56 to 81 ps of input slew, and 162 to 167 ps at the four fed along the north edge of the feasible-mask macro (level 3 banks a and b, ECMP and feasible masks), against 79 to 118 ps at seven feeds in 1.0. The SRAM clocks arrive at 149 to 232 ps against the registers' mean of 274 ps. Sign-off's clock slew item passed.

Top
---

::

    [INFO FLW-0106] tree built: 4096 top clk registers, clock arrival 186.7 to 469.8 ps, mean 388.3 ps
    [INFO FLW-0106] groups balanced: 4096 top clk registers, clock arrival 459.4 to 493.9 ps, mean 478.3 ps
    [INFO FLW-0090] 4_cts: slow setup_wns_ps 4.3 setup_tns_ps 0.0 hold_wns_ps 19.5
    [INFO FLW-0090] 5_1_grt: slow setup_wns_ps -1.5 setup_tns_ps -7.1 hold_wns_ps 20.0
    [INFO FLW-0090] 5_eco_before: slow setup_wns_ps -29.7 setup_tns_ps -553.3 hold_wns_ps 20.2
    [INFO RSZ-0051] Resized 41 instances: 2 up, 0 up match, 0 down, 39 VT
    [INFO FLW-0090] 5_eco_after: slow setup_wns_ps -9.1 setup_tns_ps -9.8 hold_wns_ps 23.4
    fast setup_wns_ps 290.1 setup_tns_ps 0.0 hold_wns_ps -9.4
    [INFO RSZ-0094] Found 7 endpoints with setup violations.
    [ERROR EST-0104] inconsistent parasitics state
    Error: eco.tcl, 277 EST-0104

The ECO's setup and hold repair, its detailed route (40 min 26 s, no violations left) and its extraction ran. The threshold-swap repair that follows, ``repair_timing -sequence vt_swap`` on the extracted parasitics with the incremental router started, stopped with EST-0104 on its first swap. The same step ran in signoff-1 (17 swaps). This run differs from signoff-1 in that the ECO's hold repair inserted buffers before the route (99 hold ends, 54 buffers by the resizer's count, 94 by instance count), which signoff-1's ECO did not need. Whether those buffers cause the error was not found. The fast corner's -9.4 ps at ``u_control.g_counter[0].u_counter.u_regfile.u_macro/wdata_in[9]`` is on the flow's constraints, which carry 15 ps more hold uncertainty on the memory clock pins than sign-off.

================================  ===============  ===============
figure                            signoff-1        this run
================================  ===============  ===============
hold buffers, placement           451              0
hold buffers, tree stage          2,996            1,647
hold buffers, after global route  203              242
hold buffers, ECO                 0                94
hold buffers in all               3,650            1,983
cells after global route          27,013           25,282
cells after the ECO               27,014           25,379
cell area after global route      4,067.5 um2      3,876.3 um2
setup at SS after global route    -25.4 ps         -1.5 ps
setup at SS after the ECO route   -8.3 ps          -9.1 ps
================================  ===============  ===============

Cells are counted without fill, tap and end cells, so the 1.0 figures equal sign-off's ``placed_cells``. The 1.1 figures are the flow's, not sign-off's.

Completion by hand
------------------

To see the rest of the top, the threshold swaps were then chosen in a session of their own on the stopped run's ``5_4_eco.odb`` and ``5_eco_after.spef``, with the script that commit ``0c8fd56`` makes the ECO's apply step (27 swaps, setup +14.0 ps at SS on the flow's constraints), the ECO stamp was set by hand, and ``make signoff`` went on in the same folder from the final stage. This is not a release run: the ECO stage's scripts in that folder are still those of ``c82653e``. Its sign-off::

    SIGNOFF OPEN urpf_lookup (not signed off): 27 passed; open: goals, record
    SIGNOFF FAIL urpf_top (not signed off): 22 passed; failed: routing, lvs, parasitics, slack, electrical, goals; open: levels, record

- ``routing``, ``lvs`` and ``parasitics``: 73 of 25,991 signal nets are open at M1 pins (for example ``net5714``, ``_31479_/A`` at 29.943, 63.569 um). Whether the swaps or the database written before extraction leave them open was not found. Signoff-1's apply step, which swapped 17 cells chosen in the ECO's own session, left none.
- ``slack``: hold at FF -0.6 ps, ``u_control.u_registers.counter_row[2]`` to ``u_control.g_counter[1].u_counter.low_count[338]/SI``, one end of 9,507.
- ``electrical``: 22 pins over the 320 ps slew limit at SS, the worst 339.6 ps on the ``SE`` pins of ``u_control.u_registers.response_data``, on the ``scan_en`` tree.
- ``goals``: ``hold_slack_ns`` from the slack above. Placed cells 25,370 (goal 27,014), cell area 3,898.2 um2 (4,067.5) and setup +16.3 ps at SS (+7.0) meet theirs.

Other figures of that top: power 254.6 mW at TT, IR drop 1.86%, port register skew 36.1 ps, clock skew 62.6 ps. The own checks did not run, since ``make signoff`` stops at a failing level.

Causes found afterwards
-----------------------

Each was read on this run's databases, and each has a commit of its own.

- The opens: all 73 open nets had their wires in ``5_4_eco.odb`` and none in the apply step's ``5_route.odb``, and every one of them is on one of the 27 swapped cells (all six nets of ``_25918_``, for example). The resizer's swaps under the incremental router remove the wires of the swapped cells' nets. The same 27 swaps, made by plain master swaps on a fresh copy of ``5_4_eco.odb``, kept all 25,991 wires. Commit ``4b525c9`` makes the apply step so, with a check that each swap keeps the pins' shapes and that no net loses its wire.
- The hold miss: ``counter_row[2]`` was one of the two registers swapped to SLVT, and its ``QN`` drives the ``SI`` pin of ``low_count[338]`` with no cell between (24.1 ps clock-to-output at FF). The apply step now leaves registers out of the swaps (``4b525c9``).
- The slew misses: the 22 pins hang on ``net8327``, which ``wire8328`` drives, a BUFx24 that the ECO's slew repair inserted with 100 loads inside 11 x 16 um. Its placement estimate at the worst ``SE`` pin was 155.5 ps, and the routed net reads 339.6 ps. Before the ECO, the route stage's repair after global routing had made ``wire8043``, a BUFx24 with 103 loads, which read 448.1 ps routed (72 pins over). Repairs from global routing on now split every net at 32 loads (``4b525c9``, ``7799536``). A trial with that limit in the ECO alone, on this run's routed top, inserted 246 buffers in 151 nets and left 2,417 setup ends failing (-319 ps) before its setup repair, which ended at -17.7 ps; it was stopped in its route.
- Flat timing (own check ``flat_timing``, run on this top and partition): hold at FF -1.0 ps on ``vrd1_data[17]``, and the partitions' mean clock arrival +22.4, +39.4, +28.4 and +25.1 ps from the top's own at SS, against a limit of 30 ps. The top balanced each partition on the midpoint of its view's ``min_clock_tree_path`` and ``max_clock_tree_path`` (104.1 and 320.0 ps, so 212.1 ps), while the partition's registers lie at 261.6 ps on average at SS with the derates and no driver on the clock port. The SRAM clocks, now the earliest pins, pull the midpoint down. The partition now writes its registers' mean latency beside its views, and the top balances on it (``3e24589``). The hold miss is on a port whose budget counts from the register at the mean arrival of all registers, the partitions' included, so it moved with them.

Not checked
-----------

- The top's sign-off, the own checks (scan shift, four-state reset, targets) and the hand-off views of this release. Flat timing was run afterwards on the top finished by hand (above); its five worst hold paths at FF in the ``clk`` group (-1.0 to +0.4 ps) are all at the top, none inside a partition.
- The cause of EST-0104.
