hold-variants-1: the hold buffers' causes, fixed and judged at the tree stage and at global route
=================================================================================================

Release 1.0 inserts 3,930 hold buffers in the partition (run signoff-1: 3,686 at the tree stage, 244 after global route) and 3,650 at the top, which are 32% and 13% of their placed cells. Run record lookup-hold-study-1 found the partition's causes: the fakeram's flat 55 ps hold with SRAM clocks 49 to 71 ps late, a 20 ps repair margin on every scan hop, and chains that cross between the gated and the free-running tree. This record covers the fixes, each judged on a scratch variant of its own and then together.

Every variant is a scratch copy of the working tree with a build folder of its own, run at 4 threads (`make cts FLOW_THREADS=4`, or `make global-route` where global route was judged). Partition variants start from the floorplan database of the 1.0 build, or from its placement where only the tree stage changed. Top variants start from the top's 1.0 floorplan on the 1.0 partition views (`make cts-top TOP_THREADS=4`). Hold buffers are counted by instance name (`hold<N>`) in each stage database, because the resizer's own count (RSZ-0032) starts again from zero whenever it undoes a buffer that costs setup: the 1.0 partition's tree stage reports 3,686 and holds 3,686, but the 1.0 top's tree stage reports 34 and holds 2,996, and its stages together hold 3,650 (451 at placement, 2,996 at the tree stage, 203 after global route), not the 620 that the logs add up to. Setup and hold are the stages' own reports (both corners, placement estimates at the tree stage, global-route parasitics after global route). FF is the fast corner, where hold is judged.

Changes
-------

SRAM clock. The SRAM clock pins are still taken off the clock net before the tree is built, but each now gets a buffer of its own on the root net of the clock gates' tree (``clknet_0_clk``), one buffer below the port, instead of the input net of the nearest register leaf buffer four levels down. The buffer stands half way along a path from the root net's load nearest the pin, and a path counts only if its horizontal leg runs clear of the macros. In v9, nine of the eleven SRAMs are clocked 16 to 66 ps ahead of the staging registers that launch their write data (FF, the SRAM's late clock against the registers' early clock), and the two of level 3 are 2 and 18 ps behind, against 16 to 72 ps behind for all of them in 1.0. The SRAM feed buffers' input slew at SS went from 79 to 118 ps (1.0, routed) to 82 to 111 ps on the tree stage's estimate. Three other feeds were tried on the way:

- From the root net with the buffer at the straight midpoint (v5). The tree stage was the best of all (436 hold buffers), but in the first release run the feasible mask's buffer was legalised west of its macro column, with its pin on the east side. Global route took the wire round the column, and hold repair after global route started at -110.6 ps on ``u_feasible`` and added about 1,740 buffers (the repair log's count, summed over its restarts).
- Beside the pin, from the nearest load of the gated tree's branch nets (v6). The branch net that feeds the staging masks is itself routed round the mask column (209.7 um against 148 um of Steiner length on the 1.0 database), so at global route the mask SRAMs came 45 ps late against the free-running registers that drive their address and enables: 972 hold ends there, worst -93.4 ps at ``u_feasible/ce_in``. With only loads whose wire avoids the macros (v7) the long stubs on those branch nets slowed the gated tree: 1,628 hold buffers at the tree stage.
- Beside the root net's load, driving the whole wire to the pin (v8), and with one shared feed buffer for each root load (v10). Both clock the east SRAMs later and take the extra load off the gated tree, whose registers then launch earlier: 1,702 and 1,701 buffers at the tree stage.

The useful part of the shift in v5 and v9 comes partly from the gated tree itself. The SRAM stubs on its root net delay the staging registers by about 20 ps at FF (launch 178 to 190 ps against 158 to 165 ps in 1.0), and that delay counts on the write data's hold as much as the earlier SRAM clock.

Repair margin. Repair aims 10 ps above zero instead of 20, and the SRAM clock pins carry 15 ps more hold uncertainty in the flow's constraints (25 ps against 10 ps on the clock), since the sign-off of lookup-route-4 reads up to 21.4 ps less hold on SRAM write data than the placement estimate. The study's other gap, 30 to 84 ps less on 558 D and SI ends behind the wide ``table_data`` fan-out, was traced on the 1.0 routed database (fast corner, placement estimate against its SPEF). The 81.5 ps that the estimate put on one BUFx2 of that fan-out is 42.0 ps of wire from the INVx4 before it and 39.5 ps of cell delay, against 26.1 and 31.9 ps extracted. The cause is the platform's signal wire capacitance of 0.173 fF/um against 0.111 fF/um extracted, at equal length (145 um) and resistance, which adds 15.9 ps of wire delay and slows the edge from 90 to 143 ps. That stage accounts for 23.6 ps of the gap. Most of the gap is the capture clock. Those ends are clocked behind ``clkbuf_leaf_2_clk`` to ``clkbuf_leaf_5_clk``, whose branch net is routed round the mask column, and the routed leaves see 54 to 65 ps of wire delay and 181 to 215 ps of slew against 11 to 15 ps and 42 to 51 ps estimated. The gap is not one-sided: on the 34 BUFx2 stages behind that fan-out the estimate is slower on 28 and faster on 6. Global-route parasitics see the detour, so the repair after global route covers those ends, and no extra margin is put on them.

Chains by clock branch. The free-running flops and the gated flops get chains of their own, two each, so that no chain steps between the two trees. The free-running flops are cut into two bands by x, and the gated flops go gate by gate in order of x, cut into two equal parts, so that at most one gate is split between two chains. Each chain runs north through the west half of its flops and back south through the east half, so that it starts and ends near its scan ports on the south edge. A gated chain starts on the free-running flop nearest its scan input, because the flop at a port is held to the port budget and the port skew: in the third release run a gated chain's first flop missed setup from ``scan_in[3]`` by 17.1 ps and sat 75.2 ps off the mean clock at SS. In the release build the chains hold 516, 516, 529 and 529 flops (1.0: 522 and 523), and they cross between the trees 0, 0, 1 and 1 times (1.0: 15, 22, 4 and 53). A first version cut one free-then-gated sequence into four equal chains (v3, v4), which left chain ends in the middle of the core: the path from the last flop to ``scan_out[3]`` then limited setup at 23.8 ps. Hops longer than 25 um get a buffer beside the flop that launches them, so that the shift wire does not load the flop's functional output (v11, below).

Top. The top takes the same margin, 15 ps more hold uncertainty on its memory clock pins, and no hold repair at placement, where clocks are still ideal. Chains by clock branch were judged at the tree stage (t1: the free-running flops in one branch for each clock tap region, cut from one sequence), but the release keeps 1.0's chains at the top, which start and end beside its west pins: with branch chains the chain ends lie anywhere on the die, and the partition's failed run showed what a far or gated port register costs at sign-off, which the top's one run could not risk. Its memory clocks are not moved: they are only 4 to 13 ps behind their launching registers on early times, and leaving the memory inputs unchecked in a what-if repair of the 1.0 tree saved only 75 buffers.

Figures
-------

Partition at the tree stage (``4_cts``), on the 1.0 placement (base to v2) or on one placement with the new chains (v3b to v10). Worst SRAM input hold is at FF on the repaired tree with the variant's own constraints, so from v2 on it includes the 15 ps of extra uncertainty:

=============================  =======  =======  ===========  ==========  ============  ============
variant                        hold     cells    setup SS     hold FF     worst SRAM    hold buffers
                               buffers           (ps)         (ps)        input hold    after global
                                                                          (ps)          route
=============================  =======  =======  ===========  ==========  ============  ============
base (1.0, 8 threads)          3,686    12,159   +46.9        +20.0       +20.4         3,930
v1 SRAM clock                  2,193    10,666   +46.0        +13.7       +13.7
v2 margin                      3,227    11,700   +55.0        +9.8        +9.8
v3b chains                     3,677    12,156   +39.8        +20.0       +20.3
v5 all, straight midpoint      436      8,915    +55.6        +0.7        +0.7          see below
v6 branch nets, beside pin     552      9,031    +55.3        +9.6        +9.6          2,330
v7 clear branch loads          1,629    10,108   +55.3        +4.7        +5.1          1,828
v8 beside the root load        1,702    10,181   +55.6        +9.0        +9.2          1,803
v9 clear path midpoint         1,010    9,489    +55.6        -6.0        -6.0          1,218
v10 one feed for each load     1,701    10,182   +55.3        +9.6        +9.6          2,214
v11 v9 with hop buffers        1,012    9,501    +57.6        -6.0        -6.0          1,191
=============================  =======  =======  ===========  ==========  ============  ============

The v5 flow was not taken to global route in a scratch variant. In the first release run (8 threads) its repair after global route added about 1,740 buffers (the repair log's count, summed over its restarts) to a tree stage that was not counted. Setup after global route was +4.8 (v6), +16.1 (v7), +15.9 (v8), +15.2 (v9) and +5.2 ps (v10), against +44.9 ps in 1.0, each limited by ``address_index[0][40]`` to ``[0][42]``. In the release run at the v9 flow (8 threads, stopped after global route at +24.5 ps) the launching register of that path (``g_level[2].g_address.u_level.bank_select``) drove an 88 um scan hop beside its functional loads, at 220 ps of slew on the placement estimate. With a buffer on each hop over 25 um (11 hops, v11) setup after global route is +41.4 ps, limited by the path to ``scan_out[2]``.

SRAM clocks at FF before and after (tree stage, placement estimate). Launch is the mean early clock of the registers that drive each SRAM's write data, traced back through buffers and inverters:

===========================  ============  ===========  ============  ===========
SRAM                         clock late,   launch,      clock late,   launch,
                             1.0           1.0          v9            v9
===========================  ============  ===========  ============  ===========
level 1, bank a              186.1         160.9        140.9         187.3
level 1, bank b              210.0         159.9        134.7         186.9
level 2, bank a              225.2         159.6        120.9         186.5
level 2, bank b              229.9         158.4        137.6         174.3
level 3, bank a              222.3         164.6        198.2         180.5
level 3, bank b              213.0         160.3        178.4         176.2
level 4, bank a              179.5         163.3        157.2         189.9
level 4, bank b              181.9         163.5        165.2         190.3
level 0                      184.1         163.2        127.9         190.0
ECMP masks                   224.2         163.2        155.6         179.1
feasible masks               210.5         161.5        164.3         180.1
===========================  ============  ===========  ============  ===========

The east column (levels 3 and 4) and the feasible masks stay late in v9, because the clear path from the root net's southern load to them is 78 to 146 um long. Their inputs take 710 of v9's 1,010 tree-stage hold buffers (434 on SRAM inputs alone, 276 shared with D pins), against 139 in v5. Setup into the SRAM inputs at SS is at least +213.9 ps in 1.0 and +228.0 ps in v5, and from the SRAM read data at least +102.5 and +190.5 ps.

Top at the tree stage:

====================  ====================  =============  =======  =========  =========
variant               hold buffers (place,  cells (stage   setup    hold FF    hold SS
                      tree)                 report)        SS (ps)  (ps)       (ps)
====================  ====================  =============  =======  =========  =========
t0, 1.0 flow          451, 2,996            26,535         +6.3     -39.5      -43.9
t1, margin, chains    0, 1,351              24,461         +4.5     -11.3      -1.6
====================  ====================  =============  =======  =========  =========

Both tops' setup is limited by the drop counters' ``slot_low_q`` registers, which no change touches, and the hold left at the tree stage is on ``scan_en`` and ``scan_in`` paths that the repair after global route closes. The chains on clk hold 580 and 581 flops as before.

Where the top's 4,972 added cells go in 1.0 (run signoff-1, counted by instance name in each stage database):

==========================================  =======
class                                       cells
==========================================  =======
hold buffers                                3,650
design repair (slew, capacitance, wire)     1,967
port buffers                                531
clock tree builder, buffers                 334
clock tree builder, dummy loads             228
own trunk, taps, feeds and balance delays   177
tie cells                                   264
scan end registers of partition chains      32
setup repair                                7
synthesis buffers removed in placement      -2,216
==========================================  =======

Of the 3,650 hold buffers, 2,267 end on scan SI pins alone, 526 on D pins behind input ports, and 229 on memory inputs. A what-if repair of the unrepaired 1.0 tree needs 2,987 buffers at the 20 ps margin and 602 at none; without SI checks it needs 866, and without hold from the input ports 2,453.

Not checked
-----------

- The variants ran at 4 threads, the release at 8 (partition) and 6 (top), so their placements differ. The release's own figures are in signoff-2.
- The port budgets' minimum input delay of 0 at the mean register clock, which costs the top about 534 buffers and the partition its D-pin buffers behind ``table_data`` and ``request_data``, is not changed.
- The top's memory clocks were not moved, and its changed chains were judged at the tree stage only.
- The estimate's wire capacitance was not corrected, and no fix was tried for the gated branch net that routes round the mask column.
