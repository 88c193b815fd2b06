top-route-1: first routing of the top
=====================================

``make route-top``, 6 threads, on the tree of top-cts-1. Global routing runs on M2 to M7 (clock nets M5 to M7), M8 and M9 carry only the supply mesh.

Global route
------------

Global routing left no overflow after its extra iterations, with 9.2% of the routing resources of M2 to M7 used and 349,487 um of wire::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    Total          5514062        508095            9.21%             0 /  0 /  0

The stock repair after global routing found 986 hold ends at FF and left three (RSZ-0064). The second repair, with the tree stage's buffer room and the HB delay cells, found 52 and inserted 68 buffers. The stage took 14 min 14 s, most of it in the two hold repairs.

==========================  ===========  ===========
figure                      clock tree   global route
==========================  ===========  ===========
setup WNS (SS)              +0.6 ps      -9.3 ps
setup TNS (SS)              0            -45.8 ps
hold WNS (SS)               +7.0 ps      +41.2 ps
hold WNS (FF)               -49.4 ps     +15.5 ps
setup WNS (FF)              +284.4 ps    +281.3 ps
cells                       27,075       28,314
cell area                   4,031.5 um2  4,126.7 um2
==========================  ===========  ===========

The worst setup ends are drop counter slots in the west column (-5.9 ps) and ``vrd3_data[0]`` (-2.5 ps). The partitions' registers stood 2 to 32 ps before the top's mean clock arrival (469.5 ps at SS). With no overflow and setup within 10 ps, detailed routing went ahead.

Detailed route
--------------

Detailed routing stopped in its first pass, after 5 minutes::

    [ERROR DRT-0255] Maze Route cannot find path of net u_control.g_counter\[3\].u_counter.u_regfile.write_data\[57\] in worker of routeBox ( 7980 79800 ) ( 11970 83790 ).
    Error: detail_route.tcl, 54 DRT-0255

All 16 failing nets end on pins of the four drop counter register files, along their east edge at x = 9.44 um. The register file at port 3 stands at y = 68.58 um, which the floorplan had snapped to the row height (0.27 um). Its pins are M4 stubs on a 0.048 um pitch from the macro's origin, and the M4 tracks run at 0.012 + 0.048 k um, so ``wdata_in[57]`` lay at 81.444 to 81.468 um, 0.036 um off its track. The update queue had the same offset and drew 92 warnings of pins off the routing grid (DRT-0418).

Fix: the floorplan now puts the memories on the 2.16 um grid, which holds both the track pitch and the row height. The run goes again from the floorplan (top-route-2).
