lookup-hold-study-1: where the tree stage's hold buffers go
===========================================================

A study of the 3,686 hold buffers that the tree stage of lookup-cts-3 inserts, on a scratch checkout of ``a229a66`` with a build folder of its own. Nothing from the scratch build feeds the release build, and no flow file was changed. The partition databases and the platform of the last build (lookup-route-4) were copied into the scratch build folder. Each stamp hashes the absolute paths of its inputs, and the synthesis stamp also hashes the thread count, so the copied stamps would have rebuilt everything from synthesis. They were written again for the new checkout first, and only the tree stage ran, from the copied ``3_place.odb`` (59 s)::

    make FLOW_THREADS=4 $PWD/build/urpf_lookup/stamps/place.hash
    touch build/platform/stamp.done build/urpf_lookup/stamps/{synth,floorplan,place}.done
    make cts FLOW_THREADS=4

Its ``4_cts.odb`` is bit for bit the one of the last build, and its lines are those of lookup-cts-3::

    [INFO FLW-0082] g_level\[2\].g_address.u_level.u_bank_b.u_macro/clk on clkbuf_macro_3 behind clknet_3_5__leaf_clk_regs, 56.5 um from its leaf buffer
    [INFO FLW-0090] 4_cts_tree: slow setup_wns_ps 101.8 setup_tns_ps 0.0 hold_wns_ps -63.4
    fast setup_wns_ps 264.9 setup_tns_ps 0.0 hold_wns_ps -87.9
    [INFO RSZ-0046] Found 3361 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3686 hold buffers.
    [INFO FLW-0090] 4_cts: slow setup_wns_ps 46.9 setup_tns_ps 0.0 hold_wns_ps 35.6

Scratch scripts outside the repository then looked at the same placement, each in its own ``openroad -threads 4 -no_splash -exit`` session:

- the stage itself up to its repair section (``cts.tcl`` with ``clock.tcl`` cut before REPAIR), written as an unrepaired tree database. Its timing lines equal the ``4_cts_tree`` lines above.
- on the unrepaired tree, the clock arrival at every register, clock gate and SRAM clock pin, every scan hop, and one hold path for every endpoint at each corner
- hold repair of the unrepaired tree as the stage runs it, with other margins and with the hold checks of one endpoint class set false, as what-if counts only
- the inserted buffers of the stage's own ``4_cts.odb``, each followed through any later hold buffers to the pins it drives
- the signed-off ``6_final.odb`` of lookup-route-4, once on placement estimates and once with its ``6_final.spef``, against the per-endpoint hold slack of ``build/signoff_lookup_full`` (timing, func, FF)

Figures below are on placement estimates with the flow's constraints (5% derates, 10% on the SRAMs, 10 ps hold uncertainty) unless marked routed. FF means the fast corner, at which hold is judged.

Cause
-----

Both the SRAM clock and the SRAM's own hold check are at fault on the SRAM inputs. The fakeram views give every input (``addr_in``, ``wd_in``, ``we_in``, ``ce_in``) a hold of 50 ps for any slew, in one typical view read at both corners, and the 10% check derate makes it 55 ps. With the 10 ps hold uncertainty, a write data bit needs 65 ps of path at equal clock arrival, and 85 ps with the 20 ps margin. Its path at FF is 47 to 77 ps (median 54 ps): the staging register's clock to QN of about 30 ps, an inverter and a short wire. Every write data bit therefore needs a hold buffer even with a perfect clock.

On top of that, 7 of the 11 SRAMs are clocked 49 to 71 ps after the staging registers that launch their write data. The leaf buffer of each SRAM is fed from the input net of the nearest register leaf buffer, but that net is driven by a third-level tree buffer that can sit far away (132 um for ``u_bank_b`` of level 2), so the feed buffer sees a long stub and a slow edge (134 ps at FF on the estimate for level 2, bank b, and 118 ps at SS on the routed database for the ECMP masks). The staging registers hang on the clock gates' tree, which parts from the register tree at the clock port, so no common path is credited back and the 5% derates count over the whole latency. The worst path at FF before repair::

    158.5 ^ g_staging_bank[4].u_staging.g_chunk[0].chunk_data[13]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    188.6 ^ g_staging_bank[4].u_staging.g_chunk[0].chunk_data[13]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    206.9 v g_level[2].g_address.u_level.u_bank_b.u_macro/wd_in[13] (fakeram_256x64)
    150.1 ^ clkbuf_3_5__f_clk_regs/Y (BUFx24_ASAP7_75t_L)
    227.5 ^ clkbuf_macro_3/Y (BUFx24_ASAP7_75t_L)
    229.8 ^ g_level[2].g_address.u_level.u_bank_b.u_macro/clk (fakeram_256x64)
     10.0   clock uncertainty
      0.0   clock reconvergence pessimism
     55.0   library hold time
    -87.9   slack (VIOLATED)

The routed database keeps the same shape: that SRAM clock arrives at 192.0 ps (FF, late) against 124.5 ps at its launching register, and the stub alone takes 62 ps. The 37 registers below ``clknet_3_5__leaf_clk_regs``, which also carries three SRAM stubs, arrive about 25 ps after the register median, most likely through the slower edge on that net.

The gated and ungated registers are balanced. The 32 registers of each gate arrive within 2 ps of each other, the gates' registers within 155 to 166 ps of the clock edge at FF, and the ungated median is 158 ps. The 180 ps in lookup-cts-3 is the skew report's pair of the latest register and the earliest sink, which is a clock gate's own clock pin, so it is not a register-to-register skew. A scan hop between the two trees still has 17 to 30 ps less hold slack at FF (medians) than a hop inside one tree, because it has no common clock path to credit the derates back.

The scan hops take their buffers mostly from the margin, not from the clock. A hop between neighbours on one leaf buffer has 14 ps of hold slack at FF (clock to QN of about 30 ps, less the SI hold of 4 ps, the 10 ps uncertainty and a few ps of skew). With the 20 ps margin, 1,873 of the 2,090 SI pins are repair targets, though only 132 are below zero. Those 132 are 62 hops between the two trees, 65 hops between gates that share at most two buffers, the four ``scan_in`` ports and one other. Every HB4xp67 adds about 35 to 40 ps at FF, so a hop that needs 6 ps gets 35. After both repairs the sign-off reads a median SI hold slack of 57.7 ps at FF.

The 138 register D pins below zero are all fed from input ports, whose minimum delay is 0 at the mean register arrival. The 5% derates alone are worth 365 repair targets: with them taken out in a what-if, 2,996 endpoints stay below 20 ps instead of 3,361, and the worst path improves from -87.9 to -66.1 ps.

Figures
-------

Clock arrival before repair, in ps (early and late are the derated minimum and maximum):

=====================================  =============  =============  =============  =============
sinks                                  FF early       FF late        SS early       SS late
=====================================  =============  =============  =============  =============
ungated registers (1,034)              151 to 190     172 to 220     252 to 298     289 to 343
gated registers (1,056, 33 gates)      155 to 166     180 to 192     260 to 272     302 to 318
clock gate clock pins (33)             106 to 117     122 to 135     174 to 184     199 to 212
SRAM clock pins (11)                   157 to 199     179 to 230     264 to 310     303 to 356
=====================================  =============  =============  =============  =============

Each SRAM before repair, with the write data launched by the gated staging registers (clock late at the SRAM against the mean early clock of its launching registers):

===========================  ========  ==========  ==========  =======  ==========  ========  ========  ==========
SRAM                         stub um   clock FF    launch FF   skew     data FF     worst FF  worst SS  clock FF,
                                                                                                        routed
===========================  ========  ==========  ==========  =======  ==========  ========  ========  ==========
level 1, bank a              18        185.8       160.9       24.9     59.3        -46.9     -18.8     171.6
level 1, bank b              48        209.9       159.9       50.0     55.9        -67.1     -41.3     175.8
level 2, bank a              90        225.2       159.6       65.6     52.5        -82.9     -58.3     188.9
level 2, bank b              132       229.8       158.4       71.4     58.4        -87.9     -63.4     192.0
level 3, bank a              88        222.7       164.6       58.1     52.1        -75.7     -53.0     198.4
level 3, bank b              46        213.3       160.3       53.0     51.8        -70.6     -47.9     190.0
level 4, bank a              4         179.3       163.3       16.0     49.1        -34.2     -8.0      155.8
level 4, bank b              23        181.6       163.5       18.1     49.6        -36.2     -6.7      158.8
level 0                      12        183.9       163.2       20.7     48.7        -38.6     -9.9      165.5
ECMP masks                   101       224.8       163.2       61.6     54.5        -76.1     -52.1     199.9
feasible masks               55        210.5       161.5       49.0     55.6        -65.2     -40.2     186.2
===========================  ========  ==========  ==========  =======  ==========  ========  ========  ==========

Endpoints before repair, below 0 and below the 20 ps margin:

=======================  ======  ==============  ==============
endpoint                 count   FF, <0 / <20    SS, <0 / <20
=======================  ======  ==============  ==============
SRAM ``wd_in``           1,056   1,056 / 1,056   946 / 1,026
SRAM ``addr_in``         84      83 / 84         0 / 0
SRAM ``ce_in``           11      9 / 11          0 / 0
SRAM ``we_in``           11      2 / 6           0 / 0
register SI              2,090   132 / 1,873     35 / 178
register D               2,090   138 / 331       133 / 143
all                              1,420 / 3,361   1,114 / 1,347
=======================  ======  ==============  ==============

Scan hops at FF before repair. The chains run in four location bands with hops of 1 to 2 um (median). Skew is the capture's late clock less the launch's early clock, and CRPR is what the common clock path gives back:

==========================  =====  ====  =====  ===========  ===========  ============
hop                         count  <0    <20    skew, med    CRPR, med    slack, med
==========================  =====  ====  =====  ===========  ===========  ============
ungated to ungated          984    1     803    23.8         22.9         14.1
gated to gated, same gate   704    0     674    26.0         25.7         14.2
gated to gated, other gate  304    65    301    25.9         15.1         4.1
gated to ungated            47     38    47     31.5         0            -15.5
ungated to gated            47     24    44     22.6         0            -2.7
``scan_in`` port            4      4     4                                -40.5
==========================  =====  ====  =====  ===========  ===========  ============

The chains cross between the two trees 15, 22, 4 and 53 times (chains 0 to 3).

Hold buffers of the stage, by the pins at the end of each buffer chain:

=====================================================  =======
loads                                                  buffers
=====================================================  =======
SRAM input pin                                         1,043
register SI alone                                      641
register QN net, next SI and logic to SRAM inputs      757
register QN net, next SI and logic to SRAM and D pins  588
register QN net, next SI and logic to D pins           176
logic to SRAM inputs                                   183
logic to D pins                                        161
logic to SRAM and D pins                               50
register D                                             87
all                                                    3,686
=====================================================  =======

The staging registers drive both the next SI and the inverter to the SRAM write data, so 1,521 buffers sit on nets that serve a scan hop and a functional path at once. The what-if repairs split the count by cause. They reproduce 3,703 buffers at the stage's settings, against 3,686 in the stage:

================================  ===========  ===========  ==========
what-if repair of the tree        margin 20    margin 10    margin 0
================================  ===========  ===========  ==========
every endpoint                    3,703        2,738        2,261
SI hold not checked               3,220                     2,240
SRAM input hold not checked       2,162                     271
neither checked                   432
================================  ===========  ===========  ==========

At no margin the SRAM inputs need about 1,990 buffers, and the scan hops need about 130 on their own and about 20 beside the SRAM inputs. The 20 ps margin adds about 1,440. On its own it would cost about 1,890 on the scan hops and D pins (271 to 2,162 with the SRAM inputs unchecked) and about 980 on the SRAM inputs and D pins (2,240 to 3,220 with SI unchecked). The two overlap on the staging registers' QN nets.

The sign-off of lookup-route-4 (func, FF) was set against the placement estimate of the same routed database, end by end. On SRAM write data the sign-off reads up to 21.4 ps less than the estimate (1% of the ends 17.8 ps or more less), though 4.8 ps more at the median. On SI it reads a median 0.3 ps less, and 10% of the ends 4.1 ps or more less. Some 575 D and SI ends behind wide fan-outs such as ``table_data`` read 30 to 84 ps less. In the one such path looked at, the estimate puts 81.5 ps on a single BUFx2 of that fan-out. The 20 ps margin would not cover such a gap either, and the sign-off passes those ends (D at least 11.3 ps). After both repairs the sign-off hold slack at FF has medians of 54.5 ps on D, 57.7 ps on SI and 64.8 ps on write data, and at SS it is at least 42 ps.

Proposed fix
------------

The fix is left to a later run of the flow. In order of gain:

- Clock each SRAM earlier than the registers that launch into it. A buffer of its own beside the pin, fed from a tap whose driver is close (or one tree level higher), should put the SRAM clock 60 to 100 ps (FF) ahead of those registers. Moving the SRAM clock earlier by 75 and 100 ps at FF leaves 769 and 43 of the 1,162 SRAM inputs below 20 ps, on the pre-repair slacks. Setup into the SRAM inputs keeps about 115 ps at SS (274.6 ps before repair now), the read paths gain the same amount (the worst, ``u_ecmp`` to ``vrd_data``, has 101.8 ps before repair), and hold from the SRAM outputs has at least 216 ps at FF. It should also remove the slow feed edges and the late registers under ``clknet_3_5__leaf_clk_regs``.
- Repair at the tree stage with a small margin, and keep the extra margin only where the sign-off reads less than the estimate, that is, on the SRAM inputs (for example as hold uncertainty on the SRAM clock pins). On their own, the scan hops then need about 130 buffers instead of about 1,730.
- Stitch the chains by clock branch, with the 32 registers of each gate in one run and one crossing between the gated and the ungated tree per chain. This removes most of the 132 SI ends below zero.

The port budgets' minimum input delay of 0 at the mean register arrival costs the 138 D ends below zero. That is a matter of the top's flat timing, and no change is proposed here.

Not checked
-----------

- No fix was run through the flow. The gains above are what-if repairs on placement estimates, and the SRAM shift figures are arithmetic on pre-repair slacks that leave out the derate on the changed latency.
- The scratch sessions read the constraints before they estimate parasitics, so the port budgets take another reference register than in the stage (``address_slot[146]`` instead of ``u_update.age[2]``). They read -65.2 ps at SS on a ``scan_in`` path where the stage reads -63.4 ps at the worst, and their repair gives 3,703 buffers instead of 3,686. The FF figures agree.
- The TT corner and the 100 MHz shift clock were not looked at. Hold does not depend on the period, and the sign-off reads the same hold at FF in both modes.
- On the routed database, 7 of the 11 SRAM feed buffers see 79 to 118 ps of input slew at SS (late). It was not checked which clock-tree pins the sign-off's slew item reads.
- The estimate's overstatement on the wide ``table_data`` fan-out was not traced further.
