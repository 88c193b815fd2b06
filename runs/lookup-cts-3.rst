lookup-cts-3: a leaf buffer for each SRAM
=========================================

Inputs as committed in ``fdc0251`` with the placement of lookup-cts-2 (``make cts``, 8 threads, 44 s). The SRAM clock pins are still taken off the clock net before the tree is built. Afterwards each SRAM gets a buffer of the tree's own type (BUFx24) beside its clock pin, fed from the net that feeds the nearest register leaf buffer. The SRAM is then clocked through as many buffers as the registers, and no register leaf net carries a long branch to a macro pin::

    [INFO FLW-0082] u_mask.u_ecmp.u_macro/clk on clkbuf_macro_9 behind clknet_3_7__leaf_clk_regs, 70.7 um from its leaf buffer
    [INFO FLW-0093] 4 output buffers on ports scan_out*
    [INFO FLW-0090] 4_cts_tree: slow setup_wns_ps 101.8 setup_tns_ps 0.0 hold_wns_ps -63.4
    [INFO RSZ-0032] Inserted 3686 hold buffers.

The same stage now puts a buffer on each scan output and repairs hold to a 20 ps margin (lookup-route-3 has the reasons).

On placement parasitics, with 5% derates and 10% on the SRAMs:

===========================  ===============  ================
figure                       lookup-cts-2     lookup-cts-3
===========================  ===============  ================
setup SS, before repair      +10.5 ps         +101.8 ps
hold SS, before repair       -143.3 ps        -63.4 ps
setup SS, after repair       +10.5 ps         +46.9 ps
hold FF, after repair        +9.8 ps          +20.0 ps
hold margin                  10 ps            20 ps
hold buffers                 3,702            3,686
cell area                    1,761 um2        1,765 um2
===========================  ===============  ================

The gated staging registers still arrive up to 180 ps after the gates' clock pins, and most hold buffers still sit on SRAM write data and scan hops between gated and ungated registers.
