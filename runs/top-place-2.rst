top-place-2: flops at the partition chain ends
==============================================

``make report-top``, 4 threads, on views written from a copy of the partition's ``4_cts.odb`` (placed partition with its clock tree and estimated wires), so the figures are estimates. Ideal top clocks, slow corner for setup and fast corner for hold.

In top-place-1 every failing endpoint was a partition scan-chain port, where the 500 ps port budget and up to 480 um of wire met the partition's setup on ``scan_in``. The stitching script now puts a scan flop on ``clk`` next to each ``scan_in[k]`` pin of chains 0 to 15, whose output crosses to the partition, and a second one next to ``scan_out[k]`` that takes the partition's chain output. Each crossing of the die is then a register-to-register path. The RTL is unchanged.

The first run with the new flops still failed by 183 ps on the same four endpoints of partition 3::

    scan_partition_in_12/QN (SDFHx4_ASAP7_75t_SL)         104.9
    gen_port[3].u_lookup/scan_in[0]   slew 2497.1  delay 827.0  arrival 932.0
    data required time 749.1, slack -182.8 (VIOLATED)

The new nets were not repeated, because the partition view gives its pins no slew limit and the flop's own output slew was legal. Placement repair now splits every net at 150 um (``repair_design -max_wire_length``). At 200 um the same path met with +209.8 ps, but the slew at the partition pin was 332 ps, over the cells' 320 ps, so the limit was lowered.

The flow SDC and the sign-off SDC changed in the same round: the macros' check derate is 1.10 early and late, and each ``set_case_analysis`` carries its reason. The partition views are now written from a copy of the partition's SDC without the driving cell on ``clk``, which ``write_timing_model`` had counted into every arc (8 ps of clock to output at FF). The figures below are from that last run.

==================================  ============  ============
figure                              top-place-1   top-place-2
==================================  ============  ============
worst setup slack (SS)              -195.0 ps     +0.7 ps
TNS (SS)                            -648 ps       0
worst hold slack (FF)               -11.4 ps      -0.0 ps
worst partition chain input         -195.0 ps     +241.6 ps
worst partition chain output        -133.5 ps     +162.6 ps
placed cells                        22,449        23,039
flip-flops                          4,259         4,291
SLVT cells                          67            12
==================================  ============  ============

Hold was repaired at placement with 287 buffers and no margin (the stage does not pass ``HOLD_SLACK_MARGIN``): repair ended at +0.005 ps, and the report rounds the worst hold path after legalisation to -0.0 ps. The tree stage repairs hold again on the propagated clock. The worst setup path is now a functional one, from the counter row register of the core registers through the drop counter's slot select (+0.7 ps). The run before the view change had +28.5 ps on a drop event path, and neither path touches a partition pin, so about 30 ps of the functional slack moves between placements alone.

``scripts/check_floorplan_top.py`` passes all 103 items on this database, and fails on the placement of top-place-1 (the 16 partition chains have no end flops) and on a planted swap of two request pins. ``signoff run --early`` passes lock, placement, sdc, constrained and exceptions, and ``--only crossings,equiv`` on this database passes both. Equivalence holds the partitions' ``scan_in`` pins low, since the partition ignores them in functional mode; without that entry it failed on the 16 pins. Clock tree, routing and the full sign-off were not run.
