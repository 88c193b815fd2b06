lookup-cts-1: clock tree with the SRAMs on the register tree
==========================================================

Inputs as committed in ``fdc0251`` with the clock tree scripts of this run (``make cts``, 8 threads, 52 s on the placed database). The placement was redone first, because the committed constraints had changed since the trial tree.

The tree builder puts the SRAMs and the 33 clock gates on one tree and balances it against the 1,034 ungated registers with delay buffers. ``clock_detach.tcl`` now takes the eleven SRAM clock pins off the clock net before ``clock_tree_synthesis``, and ``clock.tcl`` joins each one afterwards to the ungated register leaf net whose buffer is nearest, then reads the constraints again with ``clock_tree_built`` set and repairs at both corners::

    [INFO FLW-0080] 11 macro clock pins taken off the clock net for the tree
    [INFO CTS-0011]  Clock net "clk" for macros has 33 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 1034 sinks.
    [INFO FLW-0082] u_mask.u_ecmp.u_macro/clk on clknet_leaf_16_clk_regs, driver 19.0 um away
    [INFO RSZ-0032] Inserted 3201 hold buffers.

The first version of the join picked the nearest leaf net of any kind and put eight SRAMs behind staging clock gates, which would have stopped their clocks with the staging enable. The join now follows each candidate net back to the clock port and takes only nets reached through buffers alone.

A probe on the same placement compared the stock tree with this one, before repair, on placement parasitics, with the 5% derates and 10% on the SRAMs:

====================================  ==========  ==========  =================
tree                                  setup SS    hold FF     hold ends < 10 ps
====================================  ==========  ==========  =================
stock, SRAMs on the gate tree         +37.6 ps    -62.1 ps    1,784
SRAMs on the nearest leaf buffer      +65.0 ps    -129.0 ps   1,819
SRAMs on the leaf with nearest pin    -3.8 ps     -168.6 ps   1,822
====================================  ==========  ==========  =================

After repair the tree reads +56.4 ps setup at SS and +9.2 ps hold at FF, with 3,201 hold buffers (1,706 um2 of cells). Setup gained, hold did not. Two SRAMs of the mask pair and two upper banks have no ungated register within 45 um, so they hang on a long stub and are clocked late (up to 462 ps against 149 ps for the earliest register). The ungated registers arrive at about 300 ps and the gated staging registers, which write the SRAMs, differ from them by up to 200 ps, so most of the hold buffers sit on SRAM write data and on scan hops between gated and ungated registers. A tree that balances the gated branches is still open.
