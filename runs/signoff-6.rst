signoff-6: release 1.1 with the top's memory clocks fed higher, from a clean checkout in one make signoff
==========================================================================================================

A fresh clone of ``5849d6e`` in a folder of its own, with ``build/`` a link to an empty folder, ran ``make signoff`` with nothing started by hand: the partition from RTL to GDS and its views at 8 threads, ``signoff run`` on the partition, the top from RTL to GDS with its ECO stage and its views at 6 threads, ``signoff run`` on the top, then ``make own-checks``. The run took 2 h 6 min 54 s. A scratch top of the same flow at 4 threads (run record top-memory-clock-1, variant c) ran beside it until both reached the ECO stage with equal figures, and a CI run of ``12c604b`` shared the machine for 13 minutes during the top's ECO.

The flow differs from run signoff-5 (``ea6404d``) in two changes. The top's memory clock buffers are fed two tree levels above the nearest register leaf buffer instead of beside it (``flow/urpf_top/clock.tcl``, run record top-memory-clock-1). ``SETUP_SLACK_MARGIN`` moved into the placement section of both flow configurations, with its value unchanged, so that the place stamp follows it. The partition's flow is otherwise unchanged: its DEF, netlist, LEF, Liberty views and latency file are byte for byte those of signoff-5, its SPEF differs only in its date line, and its GDS differs in 606 bytes, which were not checked to be only time stamps.

==============================  ================  ================  ================  ================
stage                           ``urpf_lookup``,  ``urpf_lookup``,  ``urpf_top``,     ``urpf_top``,
                                signoff-5         signoff-6         signoff-5         signoff-6
==============================  ================  ================  ================  ================
synthesis                       27 s              25 s              1 min 4 s         1 min 3 s
floorplan                       46 s              50 s              1 min 10 s        1 min 5 s
placement                       2 min 15 s        2 min 13 s        4 min 58 s        3 min 58 s
clock tree and repair           37 s              35 s              3 min 5 s         3 min 11 s
global route and repair         1 min 32 s        1 min 25 s        6 min 57 s        7 min 3 s
detailed route                  9 min 40 s        10 min 44 s       33 min 37 s       32 min 45 s
ECO, one round                  --                --                42 min 31 s       36 min 49 s
fill, final report, GDS         1 min 14 s        1 min 14 s        4 min 2 s         4 min 3 s
views, three corners            45 s              43 s              1 min 49 s        1 min 36 s
``signoff run``                 3 min 9 s         3 min 5 s         11 min 16 s       11 min 16 s
own checks (both levels)        --                --                2 min 59 s        2 min 48 s
==============================  ================  ================  ================  ================

Stage lines
-----------

The top::

    [INFO RSZ-0034] Found 381 slew violations.
    [INFO RSZ-0038] Inserted 1502 buffers in 393 nets.
    [INFO FLW-0106] tree built: 4096 top clk registers, clock arrival 186.9 to 469.3 ps, mean 394.3 ps
    [INFO FLW-0106] groups balanced: 4096 top clk registers, clock arrival 465.4 to 503.3 ps, mean 481.6 ps
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO FLW-0090] 4_cts: slow setup_wns_ps 1.2 setup_tns_ps 0.0 hold_wns_ps -5.5
    [INFO FLW-0090] 5_1_grt: slow setup_wns_ps -0.8 setup_tns_ps -0.8 hold_wns_ps 22.7
    [INFO FLW-0090] 5_eco_before: slow setup_wns_ps -30.4 setup_tns_ps -1643.5 hold_wns_ps 23.1
    [INFO FLW-0110] ECO: 160 instances new, resized, moved or reconnected; 401 nets to reroute, 327 wires removed
    [INFO FLW-0090] 5_eco_after: slow setup_wns_ps -15.0 setup_tns_ps -123.4 hold_wns_ps 22.7
    [INFO FLW-0126] ECO: 0 slew and 0 capacitance violations on the extracted routes
    [INFO FLW-0120] ECO: 21 threshold swaps
    [INFO FLW-0090] 5_eco_swapped: slow setup_wns_ps 11.6 setup_tns_ps 0.0 hold_wns_ps 22.7

Placement is that of signoff-5, since the change starts at the tree stage. The flow's hold at FF after global route is -3.8 ps, on ``scan_en`` into the register files' ``ren_in``, which the repair leaves (RSZ-0064) and which sign-off does not time, since it holds ``scan_en`` constant in both modes (run record top-memory-clock-1). At the ECO's start hold at FF read -1.8 ps and setup -30.4 ps at SS; 21 threshold swaps after the reroute took setup from -15.0 to +11.6 ps.

Sign-off
--------

::

    SIGNOFF PASS urpf_lookup: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS urpf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both levels pass every check that applies, with the release 1.1 goals of both sign-off configurations. The ``record`` check compared both levels with ``runs/signoff.csv`` as committed at ``4ce20e5``, recorded from signoff-5. ``signoff run --record`` on this run's build then wrote ``runs/signoff.csv`` again.

The own checks::

    OWN PASS scan_shift lookup     4 of 4 chains shift as traced
    OWN PASS scan_shift top        24 of 24 chains shift as traced
    OWN PASS reset_x               3 of 3 reset cases without X on 30 control outputs
    OWN PASS flat_timing top       func SS setup WNS 11.6 ps; hold WNS 15.1 ps at SS, 13.9 ps at TT,
                                   0.5 ps at FF; shift SS setup 29.6 ps, hold as func; partitions 9.1 ps
                                   before to 5.4 ps after the top's mean clock arrival (limit 30)
    OWN PASS targets               0 of 9 targets missed (partition hold buffers 648 of 9,004 cells,
                                   limit 800; top 1,730 of 25,508, limit 3,650; top SLVT 1.5%)

Flat timing reads setup at SS at +11.6 ps (func; the same path as the top's sign-off, from ``gen_port[2].u_retime.drop_iif[1]`` into the drop counters' ``low_count[240]``) and +29.6 ps (shift), and hold at +15.1 ps at SS, +13.9 ps at TT and +0.5 ps at FF in both modes; the worst hold at FF is the partition's own scan hop, as in signoff-5.

signoff-5 against signoff-6
---------------------------

=================================  ===============  ===============  ===============
figure                             top,             top,             partition,
                                   signoff-5        signoff-6        signoff-5 and -6
=================================  ===============  ===============  ===============
hold buffers, tree stage           1,913            1,470            416
hold buffers, after global route   152              188              232
hold buffers, ECO                  71               72               --
hold buffers in all                2,136            1,730            648
placed cells                       25,915           25,508           9,004
cell area                          3,946.7 um2      3,903.3 um2      1,433.7 um2
power at TT, bench workload        254.2 mW         254.1 mW         51.8 mW
setup at SS, func                  +10.3 ps         +11.6 ps         +35.0 ps
setup in shift mode at SS          +11.5 ps         +29.6 ps         +3,635.0 ps
hold at FF (sign-off)              +2.6 ps          +2.8 ps          +0.5 ps
hold at SS and TT (sign-off)       +22.9, +14.1 ps  +22.7, +13.9 ps  +32.0, +15.8 ps
port register skew                 26.5 ps          26.1 ps          41.2 ps
clock skew (sign-off)              45.1 ps          41.5 ps          106.9 ps
mean clk latency at SS             444.5 ps         441.4 ps         298.1 ps
IR drop, worst rail                1.86%            1.86%            0.63%
wire length                        287,863 um       287,588 um       108,312 um
threshold swaps in the ECO         18               21               --
SLVT share                         1.2%             1.5%             0.0%
DRC, LVS                           clean            clean            clean
flat timing, setup at SS           +10.3 ps         +11.6 ps         --
flat timing, hold at SS, TT, FF    +15.0, +14.1,    +15.1, +13.9,    --
                                   +0.5 ps          +0.5 ps
=================================  ===============  ===============  ===============

Hold buffers are ``hold<N>`` instances counted in each stage database, and cells are counted without fill, tap and end cells. The top's hold buffers by cause (``make hold-classes``), against signoff-5's final database:

=============================  ===========  ===========  ===========
class                          signoff-5,   signoff-6,   signoff-6,
                               final        tree stage   final
=============================  ===========  ===========  ===========
from an input port             752          717          755
into a memory                  594          77           114
from a partition output        79           56           79
scan hop only                  649          570          721
other, into register D pins    62           50           61
in all                         2,136        1,470        1,730
=============================  ===========  ===========  ===========

The memory class fell by 480 buffers and the scan hop class rose by 72; run record top-memory-clock-1 counts the extra hops between the north and middle columns at global route. Release 1.0 (run signoff-1) had 3,650 hold buffers and 27,014 placed cells at the top.

Not checked
-----------

- The hand-off views were gathered by ``make handoff`` from this run's build and read by no further step here.
- The SS and TT Liberty views carry the late clock-to-output arcs, so the top's sign-off reads hold at SS and TT on paths out of a partition optimistically; flat timing reads those paths at every corner.
- The SRAM and register file views are typical only, so every figure that rests on them is an estimate.
- The scratch top of the same flow was compared with this run by its stage lines up to the ECO, not byte for byte.
