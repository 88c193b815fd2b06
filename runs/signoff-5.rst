signoff-5: release 1.1 from a clean checkout in one make signoff, flat timing met
==================================================================================

A fresh clone of ``ea6404d`` in a folder of its own, with ``build/`` a link to an empty folder, ran ``make signoff`` with nothing started by hand: the partition from RTL to GDS and its views at 8 threads, ``signoff run`` on the partition, the top from RTL to GDS with its ECO stage and its views at 6 threads, ``signoff run`` on the top, then ``make own-checks``. The run took 2 h 13 min 57 s. A scratch top at the same commit, on the partition views of run signoff-4 (the partition's flow and views are unchanged since), ran about 25 minutes ahead of it in a build of its own, and a CI run of ``ea6404d`` shared the machine for 19 minutes; the flow repeats exactly at its pinned thread counts, and the scratch top's figures equal this run's.

The flow differs from run signoff-4 (``067c23a``, run record signoff-4) in one change: the top's flow times the partitions on copies of their SS and FF views with a 60 ps max_transition on every data input (``flow/urpf_top/partition_limits.tcl``), since the views' input checks assume an ideal transition. From signoff-3 (``bffec47``), the last release run, it also differs in the FF views written from the early capacitances and in the flat timing check's hold at SS and TT (run record signoff-4).

==============================  ================  ================  ================  ================
stage                           ``urpf_lookup``,  ``urpf_lookup``,  ``urpf_top``,     ``urpf_top``,
                                signoff-3         signoff-5         signoff-3         signoff-5
==============================  ================  ================  ================  ================
synthesis                       24 s              27 s              1 min 1 s         1 min 4 s
floorplan                       46 s              46 s              1 min 8 s         1 min 10 s
placement                       2 min 14 s        2 min 15 s        3 min 49 s        4 min 58 s
clock tree and repair           31 s              37 s              2 min 49 s        3 min 5 s
global route and repair         1 min 18 s        1 min 32 s        5 min 49 s        6 min 57 s
detailed route                  9 min 30 s        9 min 40 s        36 min 48 s       33 min 37 s
ECO, one round                  --                --                37 min 26 s       42 min 31 s
fill, final report, GDS         1 min 10 s        1 min 14 s        3 min 41 s        4 min 2 s
views, three corners            38 s              45 s              1 min 45 s        1 min 49 s
``signoff run``                 3 min 3 s         3 min 9 s         10 min 57 s       11 min 16 s
own checks (both levels)        --                --                1 min 56 s        2 min 59 s
==============================  ================  ================  ================  ================

The top's ECO and placement took longer than in signoff-3 while the scratch top and the CI run shared the machine; the flat timing check now runs eight sessions instead of four.

Stage lines
-----------

The top::

    [INFO FLW-0073] urpf_lookup_SS.lib: max_transition 60 ps on 151 data inputs
    [INFO RSZ-0034] Found 381 slew violations.
    [INFO RSZ-0038] Inserted 1502 buffers in 393 nets.
    [INFO FLW-0106] tree built: 4096 top clk registers, clock arrival 186.9 to 466.5 ps, mean 391.2 ps
    [INFO FLW-0106] groups balanced: 4096 top clk registers, clock arrival 465.1 to 503.3 ps, mean 484.4 ps
    [INFO FLW-0090] 4_cts: slow setup_wns_ps 1.6 setup_tns_ps 0.0 hold_wns_ps -5.4
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO FLW-0090] 5_1_grt: slow setup_wns_ps -1.4 setup_tns_ps -2.6 hold_wns_ps 22.7
    [INFO FLW-0090] 5_eco_before: slow setup_wns_ps -32.2 setup_tns_ps -718.2 hold_wns_ps 23.9
    [INFO FLW-0110] ECO: 157 instances new, resized, moved or reconnected; 402 nets to reroute, 329 wires removed
    [INFO FLW-0090] 5_eco_after: slow setup_wns_ps -12.2 setup_tns_ps -23.1 hold_wns_ps 22.9
    [INFO FLW-0126] ECO: 0 slew and 0 capacitance violations on the extracted routes
    [INFO FLW-0120] ECO: 18 threshold swaps
    [INFO FLW-0090] 5_eco_swapped: slow setup_wns_ps 10.3 setup_tns_ps 0.0 hold_wns_ps 22.9

Placement's first slew repair found 381 nets over their limits (310 in signoff-4) and inserted 1,502 buffers (1,306). The change in the flow is the partition inputs' new limit; the repaired nets were not counted by kind. The tree stage's hold repair left -15.5 ps at FF (RSZ-0064), which the repair after global routing closed (+10.0 ps at FF). At the ECO's start hold at FF read +0.7 ps, and setup -32.2 ps at SS; 18 threshold swaps after the reroute took setup from -12.2 to +10.3 ps.

Sign-off
--------

::

    SIGNOFF PASS urpf_lookup: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS urpf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both levels pass every check that applies, with the release 1.1 goals of both sign-off configurations. The ``record`` check compared both levels with ``runs/signoff.csv`` as committed at ``4a43549``, recorded from signoff-3. ``signoff run --record`` on this run's build then wrote ``runs/signoff.csv`` again: the partition's rows are unchanged, and the top's take this run's figures.

The own checks::

    OWN PASS scan_shift lookup     4 of 4 chains shift as traced (516, 516, 529 and 529 flops), 0 wrong
    OWN PASS scan_shift top        24 of 24 chains shift as traced
    OWN PASS reset_x               3 of 3 reset cases without X on 30 control outputs
    OWN PASS flat_timing top       func SS setup WNS 10.3 ps; hold WNS 15.0 ps at SS, 14.1 ps at TT,
                                   0.5 ps at FF; shift SS setup 11.5 ps, hold as func; partitions 13.6 ps
                                   before to 2.6 ps after the top's mean clock arrival (limit 30)
    OWN PASS targets               0 of 9 targets missed (partition hold buffers 648 of 9,004 cells,
                                   limit 800; top 2,136 of 25,915, limit 3,650; top SLVT 1.2%)

Flat timing reads setup at SS at +10.3 ps (func; the same path as the top's sign-off, from ``u_control.u_ring_slave.access_address[1]`` to ``response_data[7]``) and +11.5 ps (shift), and hold at +15.0 ps at SS, +14.1 ps at TT and +0.5 ps at FF in both modes. The worst hold at FF is the partition's own scan hop from ``g_staging_bank[4]`` into ``g_staging_mask[0]``, as in the partition's sign-off. The partitions' mean clock arrival lies 13.6 ps before to 2.6 ps after the top's mean (limit 30). At sign-off's SS extraction the partition data pins see at most 58.6 ps of transition (``gen_port[0].u_lookup/scan_in[3]``), 88 of the 596 more than 40 ps and none more than 60 (signoff-4: 372 ps at most, 232 over 40 ps).

Release 1.1 runs against each other
-----------------------------------

=================================  ===============  ===============  ===============  ===============
figure                             top,             top,             top,             partition,
                                   signoff-3        signoff-4        signoff-5        signoff-3 to -5
=================================  ===============  ===============  ===============  ===============
hold buffers, tree stage           1,748            1,758            1,913            416
hold buffers, after global route   253              287              152              232
hold buffers, ECO                  86               95               71               --
hold buffers in all                2,087            2,140            2,136            648
placed cells                       25,728           25,775           25,915           9,004
cell area                          3,930.2 um2      3,937.6 um2      3,946.7 um2      1,433.7 um2
power at TT, bench workload        254.2 mW         254.2 mW         254.2 mW         51.8 mW
setup at SS, func                  +11.8 ps         +12.1 ps         +10.3 ps         +35.0 ps
setup in shift mode at SS          +24.2 ps         +19.8 ps         +11.5 ps         +3,635.0 ps
hold at FF (sign-off)              +8.7 ps          +5.4 ps          +2.6 ps          +0.5 ps
port register skew                 26.4 ps          30.6 ps          26.5 ps          41.2 ps
clock skew (sign-off)              51.9 ps          56.6 ps          45.1 ps          106.9 ps
mean clk latency, SS and FF        448.3, 293.9 ps  453.7, 297.6 ps  444.5, 290.8 ps  298.1, 188.1 ps
IR drop, worst rail                1.86%            1.86%            1.86%            0.63%
wire length                        288,475 um       288,015 um       287,863 um       108,312 um
DRC, LVS                           clean            clean            clean            clean
flat timing, setup at SS           +11.8 ps         -58.9 ps         +10.3 ps         --
flat timing, hold at SS, TT, FF    -10.5, -2.6,     +10.1, +13.9,    +15.0, +14.1,    --
                                   -2.4 ps          +0.5 ps          +0.5 ps
=================================  ===============  ===============  ===============  ===============

Signoff-3's flat hold at SS and TT was read afterwards on its databases by the extended check (run record signoff-4). Hold buffers are counted as ``hold<N>`` instances in each stage database, and cells without fill, tap and end cells. Release 1.0 (run signoff-1) had 3,930 hold buffers and 12,407 placed cells in the partition, and 3,650 and 27,014 at the top.

The top's hold buffers are 49 more than in signoff-3: the tree stage inserts 165 more, now that the partitions' FF views carry the early clock-to-output arcs, and the later stages 116 fewer. The top's setup at SS, +10.3 ps, and its hold at FF, +2.6 ps (the partition's own +0.5 ps aside), are the thinnest margins of the release.

Hold buffers by cause
---------------------

Counted afterwards on this run's databases by ``make hold-classes`` (``scripts/hold_classes.tcl``), which follows each chain of hold buffers back to its source through buffers and inverters and forward to its ends through up to eight levels of logic, and gives all of a chain's buffers to one class, in this order: a chain from an input port; one with a memory pin among its ends; one from a partition output; one whose only ends are scan inputs; one into a clock gate's enable; and every other chain into register D pins.

=====================================  ===========  ===========  ===========  =============
class                                  top,         top, after   top,         partition,
                                       tree stage   global       final        final
                                                    route
=====================================  ===========  ===========  ===========  =============
from an input port                     718          750          752          234
into a memory                          567          581          594          173
from a partition output                56           79           79           --
scan hop only                          522          599          649          176
into a clock gate enable               --           --           --           8
other, into register D pins            50           56           62           57
in all                                 1,913        2,065        2,136        648
=====================================  ===========  ===========  ===========  =============

The top's final database holds 2,136 hold buffers in 2,077 chains. The input port class rests on the port budgets' minimum input delay of 0 at the mean register clock, as in release 1.0. Into a memory, 594 buffers in 573 chains lie in front of the top memories' 364 timed inputs (78 on each drop counter register file, 52 on the update queue), since a chain counts there when a memory pin is among its ends through logic. At FF on the sign-off extraction the first drop counter register file's write clock arrives 53.7 ps after the register that launches its ``wdata_in[41]`` (337.9 against 284.2 ps), since its clock buffer hangs beside the pin on the same net as the registers' leaf buffers, 54.8 ps of delay against the leaf's 40.1 ps; with the memories' flat 55 ps hold and the flow's extra uncertainty, almost every input takes a buffer. Setup at SS into those memories is at least +175.5 ps and from their read data at least +118.1 ps (register files) and +501.6 ps (queue), so the top's memory clocks can move earlier, as the partition's did; this run does not move them, and run records top-memory-clock-1 and signoff-6 do.

Not checked
-----------

- The hand-off views were gathered by ``make handoff`` from this run's build and read by no further step here.
- The SS and TT Liberty views carry the late clock-to-output arcs, so the top's sign-off reads hold at SS and TT on paths out of a partition optimistically; flat timing reads those paths at every corner.
- The SRAM and register file views are typical only, so every figure that rests on them is an estimate.
- The scratch top at ``ea6404d`` was compared with this run by its sign-off verdicts and figures, not byte for byte.
