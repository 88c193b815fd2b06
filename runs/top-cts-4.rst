top-cts-4: obstruction-aware tree (stopped)
===========================================

A trial of the clock tree stage on the placement of top-route-2, 6 threads, in a scratch build folder, with the tree builder's obstruction check on (``CTS_ARGS = -sink_clustering_enable -repair_clock_nets``) and every instance that the builder put outside the core moved back in before legalization. It tested whether branch buffers that stay off the partitions give a tighter tree than buffers that legalization moves into the bands (top-cts-1).

The builder again put one branch buffer above the die, and one ring_clk buffer west of it::

    [INFO FLW-0107] clkbuf_1_1_2_clk_regs moved from (184513 204725) into the core (184513 187110)
    [INFO FLW-0107] clkbuf_4_10__f_ring_clk moved from (215 24122) into the core (1080 24122)

At SS, after legalization and before repair:

============================================  ==================  =====================
figure                                        top-cts-3           top-cts-4
                                              (no obstruction     (obstruction check)
                                              check)
============================================  ==================  =====================
top clk register arrivals, legalized tree     345.7 to 582.5 ps   344.3 to 746.5 ps
after long clock wires are buffered again     345.7 to 572.5 ps   344.3 to 699.4 ps
setup WNS before repair                       -126.8 ps           -239.7 ps
setup endpoints failing before repair         874                 1,487
============================================  ==================  =====================

The spread grew by 120 ps, so the trial was stopped during setup repair and the flow keeps ``-no_obstruction_aware``.
