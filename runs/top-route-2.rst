top-route-2: memories on the track grid
=======================================

``make views-top``, 6 threads, from the floorplan on, with the memories on the 2.16 um grid (top-route-1). Everything else is as in top-place-3, top-cts-1 and top-route-1.

==========================  ===========
stage                       run time
==========================  ===========
floorplan                   1 min 19 s
placement                   4 min 15 s
clock tree and repair       7 min 58 s
global route and repairs    9 min 36 s
==========================  ===========

Placement repair found no setup violation and inserted 454 hold buffers. The tree stage joined the partitions 6 ps before to 26 ps after the top's mean clock arrival (430.4 ps at SS). Before repair the tree had -126.8 ps of setup and -239.2 ps of hold, and repair met both at both corners, with FF hold 7.5 ps short of the 20 ps margin. Global routing again left no overflow (9.0% of M2 to M7 used). Both hold repairs after it left a few ends inside the margin (RSZ-0064), none below zero.

==========================  ===========  ============
figure                      clock tree   global route
==========================  ===========  ============
setup WNS (SS)              +0.3 ps      -29.5 ps
setup TNS (SS)              0            -4,156 ps
hold WNS (SS)               +38.9 ps     +35.2 ps
hold WNS (FF)               +12.5 ps     +18.0 ps
setup WNS (FF)              +282.3 ps    +272.6 ps
overflow                    --           0
cells                       27,159       27,713
cell area                   4,038.3 um2  4,080.5 um2
==========================  ===========  ============

At global route the partitions' registers stood 15 ps before to 12 ps after the top's mean (454.9 ps). The failing setup ends are the drop counter rows of port 0 in the west column (``u_control.g_counter[0].u_counter.low_count``, -29.5 ps), which the tree stage had left at +0.3 ps. Their cause was not looked into. Setup was missed by less than the 20 to 45 ps that detailed routing and extraction gave back on other ASAP7 blocks, so detailed routing went ahead without a further repair.
