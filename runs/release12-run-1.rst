release12-run-1: the mended drop counter through make signoff, the top short of its setup goal at sign-off
==========================================================================================================

The drop counter repair (commit ``cfe4c66``) changes the top's RTL, so the top is built again from synthesis. A scratch clone of ``9c8f204`` with the mended ``rtl/urpf_drop_counter.sv`` copied in ran ``make signoff`` in a folder of its own, at the pinned 8 threads for the partition and 6 for the top. A clean clone of ``4b972a1`` (the same RTL and flow, with the new bench test and documents) started the same ``make signoff`` about a quarter of an hour later, gave the same stage lines up to global route (the last it printed before its ECO), and was stopped in the ECO once the scratch run had failed.

The partition's RTL and flow are unchanged, and it signed off as in run signoff-6 (SIGNOFF PASS, 29 passed, setup +35.0 ps, hold +0.5 ps). The top failed::

    FAIL  goals        7 of 8 items passed, 0 s
            fail setup_slack_func_SS_ns: 0.001281 (at least 0.007)
    SIGNOFF FAIL urpf_top (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults

``make signoff`` stopped there, so the own checks did not run on this build.

Stage lines
-----------

The top::

    [INFO FLW-0106] tree built: 4096 top clk registers, clock arrival 188.3 to 457.7 ps, mean 387.2 ps
    [INFO FLW-0106] groups balanced: 4096 top clk registers, clock arrival 474.2 to 507.9 ps, mean 488.5 ps
    [INFO FLW-0090] 4_cts: slow setup_wns_ps -1.1 setup_tns_ps -1.1 hold_wns_ps 23.0
    [INFO FLW-0090] 5_1_grt: slow setup_wns_ps 0.1 setup_tns_ps 0.0 hold_wns_ps 28.8
    [INFO FLW-0090] 5_eco_before: slow setup_wns_ps -22.7 setup_tns_ps -701.3 hold_wns_ps 27.4
    [INFO FLW-0110] ECO: 177 instances new, resized, moved or reconnected; 441 nets to reroute, 371 wires removed
    [INFO FLW-0090] 5_eco_after: slow setup_wns_ps -7.1 setup_tns_ps -44.0 hold_wns_ps 27.8
    [INFO FLW-0126] ECO: 1 slew and 0 capacitance violations on the extracted routes
    [INFO FLW-0120] ECO: 13 threshold swaps
    [INFO FLW-0090] 5_eco_swapped: slow setup_wns_ps 10.1 setup_tns_ps 0.0 hold_wns_ps 27.8

The one slew violation after the ECO is the flow's own 60 ps limit at a partition data pin (``gen_port[0].u_lookup/rst_n``, 60.27 ps), not sign-off's limit of 320 ps.

Cause
-----

The flow ended the ECO at +10.1 ps of setup at SS, and sign-off read +1.3 ps on a path that the flow did not list among its worst, from ``scan_in[7]`` into the partition scan input register ``scan_partition_in_7`` through three hold buffers::

    Startpoint: scan_in[7] (input port clocked by clk)
    Endpoint: scan_partition_in_7 (rising edge-triggered flip-flop clocked by clk)
                    0.0152    0.0003    0.4861 ^ gen_port[0].u_retime.partition_tbl_chunk[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                              0.5000    0.9861 v input external delay
         1    1.2935    0.0141    0.0323    1.0200 v hold8735/Y (BUFx2_ASAP7_75t_R)
         1    0.7636    0.0347    0.1064    1.1264 v hold7096/Y (HB4xp67_ASAP7_75t_R)
         2    1.8617    0.0533    0.1264    1.2527 v hold7075/Y (HB4xp67_ASAP7_75t_R)
         1    0.9049    0.0371    0.1210    1.3737 v hold7097/Y (HB4xp67_ASAP7_75t_R)
                                            1.3739   data arrival time
                                            0.0013   slack (MET)

The port budgets count from the clock arrival at one reference register, which ``at_mean_arrival`` picks as the register nearest the mean arrival when the constraints are read. The flow reads them once the tree is built, before the groups are balanced (mean 387.2 ps then, 488.5 ps after), and every later stage keeps that choice in its SDC (``u_queue.beat[41]``). Sign-off reads the constraints on the final database and chose ``gen_port[0].u_retime.partition_tbl_chunk[1]``, 486.1 ps at SS, against which the input paths with hold buffers have less setup than the flow saw. In run signoff-6 the worst path was between registers, so the difference did not show.

Fix
---

Commit ``dfc1681`` reads the flow constraints again in the ECO stage once the routes are extracted, before its report and repairs, so that its setup repair (margin 8 ps) and threshold swaps (margin 10 ps) time the input ports against a register chosen on the routed tree.

The ECO stage of this scratch build was then run again with that change. Its setup repair left -17.1 ps, and the threshold swap session stopped on its own guard::

    [ERROR FLW-0118] ECO: hold7106 changed from HB4xp67_ASAP7_75t_R to BUFx4_ASAP7_75t_SL, not a threshold swap

The swaps now worked on scan input paths made of hold buffers, and with every HB cell in the flow's dont_use list the resizer took a buffer of another footprint for one of them. Commit ``1cbab27`` keeps hold buffers out of the swaps, as registers already were. With the swap session run once more, the scratch build ended at +9.4 ps in the flow after 19 swaps, and its GDS, views, ``signoff run`` on both levels and the own checks passed (SIGNOFF PASS, top setup +10.4 ps, hold +7.9 ps). Run signoff-7 is that flow from a clean clone.

Figures
-------

=================================  ===============  ===================
figure                             top,             top,
                                   signoff-6        release12-run-1
=================================  ===============  ===================
setup at SS, func (sign-off)       +11.6 ps         +1.3 ps
setup in shift mode at SS          +29.6 ps         +72.6 ps
hold at FF (sign-off)              +2.8 ps          +7.6 ps
hold at SS and TT (sign-off)       +22.7, +13.9 ps  +27.8, +17.1 ps
hold buffers                       1,730            1,567
placed cells                       25,508           25,373
cell area                          3,903.3 um2      3,891.0 um2
power at TT, bench workload        254.1 mW         254.3 mW
port register skew                 26.1 ps          30.5 ps
clock skew (sign-off)              41.5 ps          50.4 ps
wire length                        287,588 um       282,483 um
threshold swaps in the ECO         21               13
=================================  ===============  ===================

The hold buffers of this run's final database by cause (``make hold-classes``): 745 from an input port, 64 into a memory, 75 from a partition output, 602 on scan hops only and 81 into other register pins.

Not checked
-----------

- The own checks, the views of the top and ``make handoff`` did not run on this build.
- The clean clone was compared with the scratch clone by its stage lines up to global route, not byte for byte.
