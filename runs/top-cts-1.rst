top-cts-1: clock tree of the top
================================

``make cts-top``, 6 threads, on the placement of top-place-3. Clock wires are estimated on M5 to M7 (``set_wire_rc -clock -layers {M5 M6 M7}``), and the router gets the same layers for clock nets. The tree is built for the slow corner, then setup and hold are repaired at SS and FF with a 20 ps hold margin and the HB delay cells.

First tries
-----------

With the memories' clock pins taken off the net and the partitions left on it, the tree builder stopped in legalization::

    [INFO DPL-0035]  clkbuf_1_1_2_clk_regs
    [ERROR DPL-0036] Detailed placement failed.

The branch buffer had been placed at y = 204.8 um, above the 188.46 um die. Its branch point fell over partition 0, and the tree builder's obstruction check moved it off the partition northwards, out of the die. ``-no_obstruction_aware`` leaves it over the partition, and legalization then moves it into the band.

The tree then legalized, but the tree builder had put the four partitions on a tree of their own with the 15 clock gates and balanced it coarsely against the register tree. Before repair, at SS:

==============================================  ============
figure                                          value
==============================================  ============
mean clock arrival, top clk registers           605.6 ps
latest top register (port 3 request retiming)   764.4 ps
partition registers against the top's mean      -127 ps
setup WNS before repair                         -220.2 ps
hold WNS before repair                          -224.5 ps
==============================================  ============

Repair stalled on scan-path setup between neighbouring registers of different branches (-140 ps after 1,390 iterations) and was stopped.

Fix
---

Every macro clock pin now leaves the net before the tree is built (``top_detach_macro_clocks``). Afterwards each memory gets a BUFx24 beside its clock pin on the nearest register leaf net of its own clock, and each partition gets a BUFx24 below its clock pin on the tree net whose arrival brings the partition's registers to the top's mean. The partition's latency is the mean of its view's ``min_clock_tree_path`` and ``max_clock_tree_path`` at SS (249.7 ps), and the pick allows for the wire from the tap (``top_attach_partition_clocks``). Two further tries were dropped: moving each clock gate, or each leaf buffer, to a tap that brings its registers to the mean made the spread wider, because the model of the long new wires was too optimistic, and one leaf buffer was joined to its own output.

Result
------

=============================================  =============  ============
figure                                         before repair  after repair
=============================================  =============  ============
mean clock arrival, top clk registers (SS)     432.1 ps
partition registers against that mean (SS)     -7.8 to +24.1 ps
setup WNS / TNS (SS)                           -105.6 ps      +0.6 ps / 0
hold WNS (SS)                                  -200.8 ps      +7.0 ps
hold WNS (FF)                                                 -49.4 ps
cells                                                         27,075
cell area                                                     4,031.5 um2
=============================================  =============  ============

The stage took 5 min 43 s. Hold repair met every endpoint but one at FF, ``u_control.g_counter[3].u_counter.slot_low_q[6]`` (-49.4 ps, RSZ-0064). Its capture clock arrives 131 ps after its launch clock: the two registers sit side by side in the west column on different branches, one of them through the branch buffer that legalization had moved (59 ps) and a leaf buffer with an 84 ps leaf. The repair after global routing closed it (top-route-1).

The register tree itself is not balanced: at SS, before the memories and partitions were joined, the free-running registers ranged from 342 to 564 ps (10th percentile 356, median 409, 90th percentile 461). The skew costs hold buffers (cells grew from 23,044 to 27,075) and is the main open item of the tree.
