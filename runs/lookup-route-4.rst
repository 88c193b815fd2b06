lookup-route-4: routed partition that passes sign-off
=====================================================

Inputs as committed in ``fdc0251`` with the stacked macros one M4 pitch apart, the tree of lookup-cts-3 (a leaf buffer for each SRAM, scan output buffers, 20 ps hold margin) and both hold repairs after global routing (``make route final views``, 8 threads).

=====================  ===========
stage                  run time
=====================  ===========
global route, repairs  1 min 43 s
detailed route         11 min 17 s
fill                   12 s
final report and GDS   about 1 min
views, three corners   about 1 min
sign-off, every check  2 min 53 s
=====================  ===========

Global routing left no overflow (15.7% of M2 to M5 used). The stock repair added 243 hold buffers and the second one a single buffer. Detailed routing reached no marker at iteration 3 (3,104, 316, 27, 0), and no antenna violation was found.

``signoff run signoff/urpf_lookup.toml --out build/signoff_lookup_full`` failed only ``record``, since ``runs/signoff.csv`` had no row yet. One run with ``--record`` wrote the row, and the next plain run passed::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for urpf_lookup: run once with --record, and commit it
    SIGNOFF FAIL urpf_lookup (not signed off): 27 passed; failed: record; ...
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS urpf_lookup: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Timing at each stage, in ps (flow figures on estimated parasitics with 5% derates and 10% on the SRAMs, sign-off on extracted parasitics):

==============================  =========  =========  =========  =========
stage                           setup SS   hold SS    setup FF   hold FF
==============================  =========  =========  =========  =========
placement, ideal clock          +163.7     -7.1       +279.9     -19.6
clock tree, repaired            +46.9      +35.6      +210.5     +20.0
global route, repaired          +44.9      +32.5      +209.9     +20.0
sign-off, func                  +36.4      +42.0      +207.6     +11.1
sign-off, shift                 +3,636     +42.0      +3,808     +11.1
==============================  =========  =========  =========  =========

TNS is zero at every stage. Other sign-off figures: register clock-pin slew 24.1 ps at TT (limit 60), port register skew 30.2 ps at SS (limit 50), mean clock latency 265 ps, IR drop 0.70% on VDD and 0.66% on VSS (limit 1%, fed over the 22 M5 pin shapes of each net), 52.1 mW at TT on the bench workload, of which 46.9 mW is the SRAMs' stated figure. Cell area is 1,784 um2 and utilization 56% with the macros. The SRAM figures rest on typical-only views and are estimates.

The hold figure at FF (+11.1 ps, on an SRAM write input) leaves more than the 4 to 6 ps that flat timing takes from a partition. It was not checked flat, since the top is not routed.

After a comment change in ``setup.tcl`` the stamps rebuilt the partition from its floorplan (``make views``, 19 min 13 s). The tree, global route, views and every sign-off figure came out the same, and ``signoff run`` passed again with ``record`` judged against ``runs/signoff.csv``.
