signoff-4: the FF view from the early capacitances, both levels signed off, flat setup missed
=============================================================================================

A fresh clone of ``067c23a`` in a folder of its own, with ``build/`` a link to an empty folder, ran ``make signoff`` with nothing started by hand, as in run signoff-3. It took 2 h 11 min 21 s, from 23:24 to 01:35 UTC (the log's last write; the wrapper's end stamp was not written). A scratch top on this run's partition views, at the same commit, shared the machine from the partition's sign-off on.

Two changes since signoff-3 (``bffec47``):

- The FF Liberty views of the partition and of the top are written from copies of the cell libraries whose input capacitance ranges end at their lower value (``flow/lib/view_libraries.tcl``). ``write_timing_model`` in the installed OpenROAD fills each clock-to-output arc from the late analysis, which at FF put the partition's ``vrd_data[12]`` at 212.8 ps where its early arrival is 200.7 ps. That was the difference between the top's sign-off (+8.7 ps) and flat timing (-2.4 ps) on the retiming paths in signoff-3. In a plain STA session of signoff-3's top, the new FF view read the worst of those paths at +3.7 ps, against +13.7 ps with the old one. The ECO stage's extra hold uncertainty on the retiming registers (``03fb0b9``) is taken out again.
- The own flat timing check reads hold at SS and TT as well as at FF. On signoff-3's databases it read hold at SS -10.5 ps (19 endpoints) and at TT -2.6 ps (5), all into partition 0's retiming registers, where the top's sign-off on the SS and TT views, which keep the late arcs, read +14.6 and +17.0 ps.

Results
-------

::

    SIGNOFF PASS urpf_lookup: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS urpf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    OWN PASS scan_shift lookup, scan_shift top, reset_x, targets
    OWN FAIL flat_timing top       func SS setup WNS -58.9 ps, 1 failing endpoint; hold +10.1 ps at SS,
                                   +13.9 ps at TT, +0.5 ps at FF; shift SS setup +19.8 ps

The partition's flow is unchanged, and its figures equal signoff-3's. The top, at the ECO's start, read hold at FF -9.5 ps on the new view (signoff-3: +14.7 ps on the old one), and the ECO's hold repair took it to +5.4 ps with 95 hold buffers. After the reroute setup read -13.7 ps, and 39 threshold swaps took it to +12.1 ps.

=================================  ===============  ===============
figure (top)                       signoff-3        signoff-4
=================================  ===============  ===============
hold buffers, tree stage           1,748            1,758
hold buffers, after global route   253              287
hold buffers, ECO                  86               95
hold buffers in all                2,087            2,140
placed cells                       25,728           25,775
cell area                          3,930.2 um2      3,937.6 um2
power at TT, bench workload        254.2 mW         254.2 mW
setup at SS, func                  +11.8 ps         +12.1 ps
hold at FF (sign-off)              +8.7 ps          +5.4 ps
flat timing, setup at SS           +11.8 ps         -58.9 ps
flat timing, hold at SS, TT, FF    not run, not     +10.1, +13.9,
                                   run, -2.4 ps     +0.5 ps
=================================  ===============  ===============

Hold at every corner now passes in flat timing. Its worst, +0.5 ps at FF, is the partition's own scan hop from ``g_staging_bank[4]`` into ``g_staging_mask[0]``, as in the partition's sign-off.

The setup miss
--------------

Flat timing's one failing path runs from ``gen_port[1].u_retime.partition_tbl_mask[1]``, the single register that synthesis keeps for that table-update bit of all four ports, to ``commit_mask[1]`` inside partition 3::

    gen_port[1].u_retime.partition_tbl_mask[1]$_DFF_P_/QN   134.8   610.5   (13.9 fF, 181.9 ps)
    place5505/Y (BUFx2)                                     189.3   978.3   (36.8 fF, 182.4 ps)
    gen_port[3].u_lookup/hold1629/Y (HB4xp67)               367.1  1345.4
    gen_port[3].u_lookup/input127/Y (BUFx2)                  48.3  1393.7
    required 1334.8, slack -58.9 ps

The top drives that pin through a long wire, at 372 ps of transition at SS, and the first cell inside the partition is a hold buffer whose delay grows with it (HB4xp67 into 5.7 fF at SS: 146.3 ps at an ideal transition, 207.4 ps at 182 ps, each before its wire). The partition's view models that input with a scalar setup check found at an ideal transition, so the top's sign-off read the path at +73.6 ps. Of the 596 partition data pins, 232 saw more than 40 ps at SS and 40 more than 150 ps.

The next flow (``ea6404d``) times the partitions in the top's flow on copies of their views with a 60 ps max_transition on every data input. On this run's tree-stage database, repair_design with those copies found 100 nets over the limit and inserted 134 buffers, two pins staying within 1.4 ps of it.

Stage times
-----------

The top: synthesis 59 s, floorplan 1 min 2 s, placement 3 min 44 s, clock tree 2 min 35 s, global route 7 min 1 s, detailed route 32 min 33 s, ECO 38 min 13 s, final 3 min 23 s, views 1 min 52 s, ``signoff run`` 18 min 14 s (beside the scratch top's sign-off), own checks 2 min 52 s. The partition's stages took as long as in signoff-3.

Not checked
-----------

- The hand-off views of this run were not gathered.
- ``record`` compared the top with signoff-3's recorded figures; this run was not recorded.
