top-memory-clock-1: the top's memory clocks, judged at the tree stage and at global route
=========================================================================================

Release 1.1 as run in signoff-5 (``ea6404d``) holds 2,136 hold buffers at the top, 594 of them in chains whose ends include a memory pin (run record signoff-5, Hold buffers by cause). At FF on that run's sign-off extraction, the first drop counter register file's write clock arrives 53.7 ps after the register that launches its ``wdata_in[41]``: each memory clock pin hangs on a buffer of its own beside the pin, fed from the input net of the nearest register leaf buffer, so it sits at the leaf level, and its buffer drives the longer wire (54.8 ps against the leaf's 40.1 ps). With the memories' flat 55 ps hold and the flow's 25 ps of hold uncertainty on memory clock pins, nearly every memory input then takes a hold buffer. This record judges feeding those buffers higher in the tree, as the partition's SRAM clocks are fed.

Method
------

Three scratch copies of the working tree at ``87154d9`` share one top placement, run once with ``make place-top TOP_THREADS=4`` on the partition views of signoff-5, and each runs ``make global-route-top TOP_THREADS=4``. They differ only in the ``levels`` argument of ``top_attach_memory_clocks`` (``flow/lib/top_clock.tcl``): the number of tree levels that the feed climbs above the nearest leaf buffer's input net, stopping below a tap. Variant a is the flow of signoff-5, and it gives that run's hold buffer counts exactly (1,913 at the tree stage, 2,065 after global route), so the variants compare with signoff-5 directly. Hold buffers are counted by ``make hold-classes`` on each stage database. Setup and hold are the stages' own reports (the flow's constraints, placement estimates at the tree stage, global-route parasitics after it); SS is the slow corner and FF the fast one. The memory columns come from a session on each ``5_1_grt.odb`` with the flow's constraints and global-route parasitics: the worst hold at FF over the 620 memory input pins, and the worst setup at SS into them and from their outputs.

======================  ==========  ==========  =========  ==========  ==========  ===========  ===========  ===========
variant                 hold        hold        placed     setup SS,   hold FF,    worst        setup SS     setup SS
                        buffers,    buffers,    cells,     global      global      memory       into         from
                        tree stage  global      global     route       route       input hold   memories     memories
                                    route       route                              FF
======================  ==========  ==========  =========  ==========  ==========  ===========  ===========  ===========
a, leaf level (1.1)     1,913       2,065       25,851     -1.4 ps     +10.0 ps    +10.3 ps     +117.2 ps    +115.2 ps
b, one level higher     1,636       1,814       25,598     -0.3 ps     +10.0 ps    +10.2 ps     +67.4 ps     +172.3 ps
c, two levels higher    1,470       1,658       25,443     -0.8 ps     -3.8 ps     +10.0 ps     +58.9 ps     +195.2 ps
======================  ==========  ==========  =========  ==========  ==========  ===========  ===========  ===========

Hold buffers after global route by cause (``make hold-classes``):

=============================  ======  ======  ======
class                          a       b       c
=============================  ======  ======  ======
from an input port             750     746     749
into a memory                  581     304     103
from a partition output        79      80      79
scan hop only                  599     615     669
other, into register D pins    56      69      58
in all                         2,065   1,814   1,658
=============================  ======  ======  ======

In c the north column's four register file clocks hang on the tap's own net (``clknet_tap_column_north``) and the middle column's four and the queue's on the first net below its tap (``clknet_0_clknet_tap_column_middle``), whose tree is one level deeper. On the tree-stage database of c at FF, the first register file's write clock arrives at 285.0 ps against 282.3 ps at the register that launches its ``write_flush_q`` path (variant a: 337.9 against 284.2 ps on the release's extraction), and that input meets hold by +15.4 ps without a buffer. Into the memories, setup at SS falls by the same move, to +58.9 ps at the queue's ``ce_in`` at global route, and from the memories it rises to +195.2 ps. The flow's worst hold at FF after global route in c, -3.8 ps, is ``scan_en`` into the register files' ``ren_in``: the repair leaves it (RSZ-0064), and sign-off holds ``scan_en`` constant in both modes, so no sign-off check reads that path. The scan hop class grows by 70 buffers in c. Counted by the clock branches of each hop's launching and capturing registers (``tap_*`` nets), hops from the middle column into the north column take 58 buffers instead of 9 and hops within the middle column 39 instead of 25, while hops out of the north column take 65 fewer (31 and 16 instead of 62 and 50): the skew between the two columns' registers moved, and in c the north column's tap net also carries the four register file feeds. The arrivals behind that move were not measured.

Variant c goes into the flow (``flow/urpf_top/clock.tcl``), and its release run is signoff-6.

Not checked
-----------

- The variants were judged at global route only; detailed routing, the ECO stage and sign-off of c are in signoff-6.
- Three levels would reach the taps themselves only in the middle column; not tried.
- The move in skew between the north and middle columns' registers in c was counted by hop, not measured as arrivals.
