Integration notes
=================

``urpf_top`` is the IPv4 reverse-path forwarding block of the line card: four hardened ``urpf_lookup`` partitions, one for each port parser, under a top that holds the update engine and queue, the drop counters, the register ring slave and the port retiming. These notes are for the chip team that places it beside the four port parsers, the control-plane DMA and the register ring. The behaviour at the ports is in the interface specification, and the reasons behind the numbers below are in the plan.

Release 1.2 is built by run ``signoff-7`` at commit ``1cbab27``: one ``make signoff`` in a clean clone with an empty build folder, which began at ``dfc1681``, was stopped after the top's detailed routing, and was run again at ``1cbab27``, which changes only the top's ECO, keeping every earlier stage. Every figure in these notes that can change with a build comes from that run. Release 1.2 mends the drop counters' zeroing after a core reset (Registers at reset). The partition and its views are the same as in release 1.1 (commit ``5849d6e``, run ``signoff-6``), and the top was built again from synthesis. Releases 1.1 and 1.0 (commit ``a229a66``, run ``signoff-1``) have the same ports, pins, outline and behaviour, apart from that repair, and fewer hold buffers separate 1.0 from the others. Release 1.2 meets every target of release 1.1, flat timing across both levels at every corner among them.

Instantiation
-------------

``urpf_top`` has no parameters. ``IF_COUNT`` is a package parameter, 256 in this release, so every port owns 64 interfaces. Tie ``ring_id`` to the block's node number on the ring and keep it static while ``ring_rst_n`` is high. In functional mode ``scan_en`` is low and ``scan_in`` is don't-care.

The block is 565.38 um wide and 188.46 um high (3 to 1), an outline fixed at RTL freeze.

Release figures
---------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``urpf_lookup``
     - ``urpf_top``
   * - sign-off verdict
     - SIGNOFF PASS, 29 checks passed
     - SIGNOFF PASS, 30 checks passed
   * - worst setup slack at SS, func and shift
     - +35.0 ps func, +3,635 ps shift
     - +10.4 ps func, +74.8 ps shift
   * - worst hold slack at FF, func and shift
     - +0.5 ps in both
     - +7.9 ps in both
   * - flat timing across both levels
     - --
     - setup +10.4 ps at SS; hold +7.7 ps at SS, +11.9 ps at TT, +0.5 ps at FF
   * - port register skew (limit 50 ps)
     - 41.2 ps
     - 29.2 ps
   * - mean ``clk`` insertion delay, SS and FF
     - 298.1 ps, 188.1 ps
     - 452.5 ps, 297.3 ps
   * - ``ring_clk`` insertion delay over its 180 registers, SS and FF
     - --
     - 121.9 to 136.3 ps, 73.1 to 86.0 ps
   * - static IR drop, worst rail
     - 0.63% (4.4 mV, limit 1.0%)
     - 1.86% (13.0 mV, limit 2.0%)
   * - power at TT, bench workload
     - 51.8 mW, 46.9 mW of it in the SRAMs
     - 254.3 mW for the block, 238.9 mW of it in the partitions and SRAMs
   * - placed cells
     - 9,004
     - 25,376, and 61,392 for the block
   * - DRC, LVS
     - clean
     - clean, four partitions merged

The timing, power and IR figures rest on typical-only SRAM views and are estimates (Known limits).

Checklist
---------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - item
     - what the chip provides or keeps
   * - clocks
     - ``clk`` at 1.0 GHz and ``ring_clk`` at 200 MHz, asynchronous to each other, both at 100 MHz in shift mode. We closed the block with 30 ps setup and 10 ps hold uncertainty on both.
   * - resets
     - ``rst_n`` and ``ring_rst_n``, active low and synchronous to their own clocks, held low for at least 32 ``clk`` cycles and 8 ``ring_clk`` cycles, with both clocks running. Each can be asserted alone (Clocks and resets).
   * - port budgets
     - Delays, drivers and loads of the table under Port timing, in each mode.
   * - pins
     - South and west edges in the order under Pins. Nothing on the north and east edges.
   * - scan
     - 24 chains, ``scan_en`` high and both clocks at 100 MHz (Scan).
   * - power
     - VDD and VSS on the block's M9 straps, fed by bumps as assumed under Power, or a new IR analysis.
   * - views
     - ``make handoff`` after ``make signoff`` (Hand-off views). The Liberty views' input checks carry no OCV, so time the block's input paths flat or add the margins under What the views rest on.
   * - software
     - After every core reset, reload the tables, then set ENABLE (Registers at reset).

Clocks and resets
-----------------

``clk`` clocks every lookup, update and counter register, and ``ring_clk`` only the ring slave. With *r* the first cycle in which ``rst_n`` is high after a reset, requests before cycle *r* + 4 are ignored and get no verdict, and ``upd_ready`` is low from the third cycle of a reset up to cycle *r* + 4. Flits in the first 2 ring cycles after ``ring_rst_n`` rises are dropped.

Both clocks must run through either reset, because each reset reaches the other domain through a synchronizer. A core reset leaves the tables as they were, and a commit cut by it can be left partly applied, so software must reload the tables before it sets the lookup enables. Until then every request passes with reason 1 (lookups disabled).

While ``ring_rst_n`` is low the block drops every flit that reaches it, those of other nodes too, so the chip should reset the whole ring together or hold ring traffic during a ring reset of this block.

Port timing
-----------

The budgets count from the clock arrival at the block register nearest the mean arrival of its clock, at each corner. Every minimum input and output delay is 0 ps, and every input is driven by a BUFx4_ASAP7_75t_R.

.. list-table::
   :header-rows: 1
   :widths: 38 14 14 14 20

   * - ports (functional mode)
     - clock
     - input delay
     - output delay
     - output load
   * - ``req*_valid``, ``req*_data``
     - ``clk``
     - 400 ps
     - --
     - --
   * - ``vrd*_valid``, ``vrd*_data``
     - ``clk``
     - --
     - 450 ps
     - 4 fF
   * - ``upd_valid``, ``upd_data``, ``upd_ready``
     - ``clk``
     - 500 ps
     - 500 ps
     - 4 fF
   * - ``rst_n``, ``scan_in[22:0]``, ``scan_out[22:0]``
     - ``clk``
     - 500 ps
     - 500 ps
     - 4 fF
   * - ``ring_rst_n``, ``ring_id``, ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 2.0 ns
     - 2.0 ns
     - 10 fF
   * - ``scan_in[23]``, ``scan_out[23]``
     - ``ring_clk``
     - 500 ps
     - 500 ps
     - 4 fF

In shift mode every port has 2.0 ns each way of the 10 ns period on its chain's clock, and every output, the ring's too, is loaded with 4 fF. ``scan_en`` is held by case analysis in both modes (low in func, high in shift), so sign-off times no switch of it. Switch it at least one shift period before the next clock edge.

``ring_in_valid``, ``ring_in_data`` and ``ring_rst_n`` reach the response logic in front of the single ring register, so that a flit passes in exactly one ring cycle. That logic uses the 3.0 ns that the 2.0 ns input budget leaves of the ring period, so the chip's paths to these pins must keep to their 2.0 ns. Every other input is registered before it reaches logic, and every output leaves a register.

Pins
----

Signal pins are on the south edge in M5 and on the west edge in M4. Coordinates are in the LEF view.

- South edge, west to east, in the parser's order: ``upd_valid``, ``upd_data[0]`` to ``upd_data[63]``, ``upd_ready`` under the west column, then for P = 0 to 3 under partition P: ``reqP_valid``, ``reqP_data[0]`` to ``reqP_data[63]``, ``vrdP_data[0]`` to ``vrdP_data[23]``, ``vrdP_valid``.
- ``clk`` and then ``rst_n``, 0.96 um apart, in the channel between partitions 1 and 2.
- West edge, south to north, between the port band and the lowest counter register file: ``ring_clk``, ``ring_rst_n``, ``ring_id[0]`` to ``[7]``, ``ring_in_valid``, ``ring_in_data[0]`` to ``[33]``, ``ring_out_valid``, ``ring_out_data[0]`` to ``[33]``, ``scan_en``, ``scan_in[0]`` to ``[23]``, ``scan_out[0]`` to ``[23]``.

The floorplan check of the top (``make check-floorplan-top``) holds every pin to its edge, the south order and the place of ``clk`` and ``rst_n``. It does not check the order along the west edge, which the floorplan sets.

Power
-----

The block's only supply pins are its M9 straps, 2.0 um wide and running south to north over the whole height, VDD and VSS alternating with each rail every 7.2 um. Beneath them M8 straps (2.0 um, every 6.08 um) join the top's M7 and M6 grid, which reaches the partitions' M5 supply pins. The chip connects on M9 only. The abstract obstructs M1 to M9 over the whole outline, so no chip wiring may cross the block.

The 3% static IR-drop limit is shared out as 1.0% inside each partition and 2.0% in the top, because the drops of the two levels add. The chip's own drop to the block's bumps comes on top of the 3%.

We analysed the top's drop against an assumed bump array (the plan, Power), which the chip must confirm:

- 65 pads of 16 um, 33 VDD and 32 VSS, in 13 columns 43.2 um apart and 5 rows 37.69 um apart, VDD and VSS alternating like a checkerboard.
- The first VDD pad is centred at (26.68, 18.85) um from the block's origin. The VSS pads lie 2.0 um west of the VDD pads' column lines (the first at (24.68, 56.54) um), so that every pad is centred on an M9 strap of its own rail.
- Each pad covers three M9 straps of its rail and feeds each at three points 6 um apart. These points are the sources of the sign-off IR analysis, which draws each partition's whole current at the middle of its supply pins.

A sparser or different bump plan needs a new analysis.

Scan
----

The block has 24 chains, all on the west edge. Chain *k* runs from ``scan_in[k]`` to ``scan_out[k]``, and no chain crosses a clock domain.

==========  ============  ======================================================  ==========================================
chains      clock         content                                                 length in flops
==========  ============  ======================================================  ==========================================
0 to 15     ``clk``       chain *k* mod 4 of partition *k* div 4, between a top   518 (*k* mod 4 = 0 or 1), 531 (*k* mod 4 = 2 or 3)
                          flop beside ``scan_in[k]`` and one beside
                          ``scan_out[k]``
16 to 22    ``clk``       the top's own registers                                 580 (16, 18, 20), 581 (17, 19, 21, 22)
23          ``ring_clk``  the ring slave                                          180
==========  ============  ======================================================  ==========================================

Each partition has four chains on ``clk``, stitched by clock branch: chains 0 and 1 (516 flops each) hold the registers on the free-running tree, and chains 2 and 3 (529 each) those behind the clock gates, each starting on the free-running flop nearest its scan input, so that each crosses between the trees once. Chain *k* of the block is two flops longer than the partition chain inside it. The scan shift check therefore runs on both levels: on the partition alone (4 chains) and on the block (24 chains, which contain every partition's four), 28 chains in its logs but 24 at the block's pins. No chain is planned longer than 700 flops.

ASAP7's scan flip-flop has only an inverted output, so a chain inverts a pattern when it holds an odd number of inversions, flops and any inverter that repair put on a chain net. Polarity by chain: chains 2, 3, 6, 7, 10, 11, 14, 15, 17, 19, 21 and 22 invert, and the others do not (own check ``scan_shift``, run ``signoff-7``).

To shift, hold ``scan_en`` high and drive both clocks at 100 MHz on their own pins. The two clocks need no phase relation. There is no ``test_mode`` pin. With ``scan_en`` high every clock gate is open (its test enable takes ``scan_en``) and the memory wrappers hold chip enable and write enable low, so no memory is read or written during shift. The memories are on no chain and have no bypass, so in a capture cycle (``scan_en`` low, timed by the functional mode) they act on whatever the chains loaded. The resets are synchronous, so their pins need no particular level during shift.

The chains are stitched by location after placement and exist only in the netlists. In the RTL every ``scan_out`` bit is tied low.

Hand-off views
--------------

``make handoff`` gathers every view of both levels into ``build/handoff/urpf_lookup/`` and ``build/handoff/urpf_top/``, with a ``SHA256SUMS`` of the views beside them. It depends on ``views`` and ``views-top`` and rebuilds nothing that is up to date, so run after ``make signoff`` it takes the release's views.

Partition, ``build/handoff/urpf_lookup/``:

.. list-table::
   :header-rows: 1
   :widths: 12 20 10 24 34

   * - view
     - file
     - target
     - built from
     - read by
   * - GDS
     - ``urpf_lookup.gds``
     - ``final``
     - the routed database
     - the top's final stage, which merges it into the top's GDS; sign-off of both levels
   * - LEF
     - ``urpf_lookup.lef``
     - ``views``
     - abstract of the final database
     - the top's flow, floorplan to GDS; the top's sign-off
   * - Liberty SS
     - ``urpf_lookup_SS.lib``
     - ``views``
     - timing model of the final database with its SPEF and functional SDC
     - the top's flow (timing and setup repair), through a copy with a 60 ps max_transition on each data input (Known limits); the top's SS view session; the top's sign-off at SS; the top's SDC step of ``handoff``
   * - Liberty TT
     - ``urpf_lookup_TT.lib``
     - ``views``
     - as SS
     - the top's TT view session; the top's sign-off (timing at TT and power). The top's flow copies it but does not read it.
   * - Liberty FF
     - ``urpf_lookup_FF.lib``
     - ``views``
     - as SS, with every cell input at the lower end of its capacitance range, so that the clock-to-output arcs are the early arrivals (What the views rest on)
     - the top's flow (hold repair), through a copy as for SS; the top's FF view session; the top's sign-off at FF
   * - netlist
     - ``urpf_lookup.v``
     - ``views``
     - the final database, without physical-only cells
     - no step
   * - SPEF
     - ``urpf_lookup.spef``
     - ``views``
     - extraction of the final database in the SS session
     - only the TT and FF sessions of ``views`` and the SDC step of ``handoff``
   * - register clock latency
     - ``urpf_lookup_latency.txt``
     - ``views``
     - the registers' mean, earliest and latest clock arrival from the clock port at SS, with the functional SDC's derates and no driver on the port, in the SS session
     - the top's clock tree stage, which balances each partition at its clock pin plus this mean
   * - SDC func, shift
     - ``urpf_lookup.func.sdc``, ``urpf_lookup.shift.sdc``
     - ``handoff``
     - ``constraints/urpf_lookup.func.sdc`` and ``.shift.sdc``, their reference pins resolved on the final database at SS
     - no step. Sign-off reads the constraint files themselves.

Top, ``build/handoff/urpf_top/``:

.. list-table::
   :header-rows: 1
   :widths: 12 20 10 24 34

   * - view
     - file
     - target
     - built from
     - read by
   * - GDS
     - ``urpf_top.gds``
     - ``final-top``
     - the routed database after its ECO stage, with the four partitions' GDS merged
     - the top's sign-off (DRC, LVS)
   * - LEF
     - ``urpf_top.lef``
     - ``views-top``
     - abstract of the final database
     - no step
   * - Liberty SS, TT, FF
     - ``urpf_top_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - ``views-top``
     - timing model of the final database with its SPEF and functional SDC, each partition by its Liberty view of the same corner; FF as the partition's FF view, from the early capacitances
     - no step
   * - netlist
     - ``urpf_top.v``
     - ``views-top``
     - the final database, without physical-only cells
     - no step
   * - SPEF
     - ``urpf_top.spef``
     - ``views-top``
     - extraction of the final database in the SS session
     - only the TT and FF sessions of ``views-top`` and the SDC step of ``handoff``
   * - SDC func, shift
     - ``urpf_top.func.sdc``, ``urpf_top.shift.sdc``
     - ``handoff``
     - ``constraints/urpf_top.func.sdc`` and ``.shift.sdc``, their reference pins resolved on the final database at SS
     - no step. Sign-off reads the constraint files themselves.

Built but read by no step: the partition's netlist and mode SDCs, and every view of the top except its GDS. Neither SPEF is read beyond its own view sessions and the SDC step. The ``views`` and ``views-top`` targets also write a functional-mode SDC of the view session (``build/urpf_lookup/views/urpf_lookup.sdc``, ``build/urpf_top/views/urpf_top.sdc``), which ``handoff`` leaves out and no step reads. Apart from the partition views that the top reads, sign-off and the project's own checks work on the final databases and their own extractions, not on these views, and sign-off does not judge a Liberty view against its layout.

What the views rest on:

- Each Liberty view is written in a session with only its own corner loaded, from the functional SDC with every driving cell ignored, so the arcs have ideal drivers and the fast view keeps fast delays. The installed ``write_timing_model`` leaves every derate of its session out of the view (the partition's FF view came out byte for byte the same at 0.95 and 1.05, and without the memories' 10%), so the views carry no derate at all.
- A parent's ``set_timing_derate`` scales a view's delay arcs but not its setup and hold check arcs. An input's check holds the clock insertion to the capturing register and the path from the pin to it, so timed through the views with the 5% derate every input check reads optimistic against flat timing with that derate, by the figures below (``make view-margin`` on run ``signoff-7``, each input at 0 ps from its clock port). The FF views add more at hold, because the early capacitances they are written from also speed the capturing clock. The chip must time the block's input paths flat on the netlists and SPEF, as the project's flat timing check does, or add these margins to the views' input checks.

  .. list-table::
     :header-rows: 1
     :widths: 28 18 18 18 18

     * - inputs of ``urpf_top``
       - setup at SS
       - hold at SS
       - hold at TT
       - hold at FF (of it, from the early capacitances)
     * - ``req0`` to ``req3``, valid and data
       - 29.0 to 35.5 ps
       - 26.7 to 32.9 ps
       - 20.1 to 24.4 ps
       - 24.4 to 30.1 ps (7.2 to 10.4 ps)
     * - ``upd_valid``, ``upd_data``
       - 32.6 to 34.2 ps
       - 27.8 to 33.5 ps
       - 21.2 to 25.3 ps
       - 30.3 to 32.0 ps (11.4 to 12.5 ps)
     * - ``rst_n``
       - 29.6 ps
       - 28.7 ps
       - 21.3 ps
       - 24.4 ps (6.8 ps)
     * - ``scan_in[0]`` to ``scan_in[22]``
       - 39.8 ps
       - 31.2 ps
       - 23.6 ps
       - 32.8 ps (13.2 ps)
     * - ``ring_in_valid``, ``ring_in_data``
       - 32.2 to 41.7 ps
       - 8.6 to 10.4 ps
       - 6.4 to 8.0 ps
       - 8.6 to 10.0 ps (3.4 to 3.5 ps)
     * - ``ring_rst_n``
       - 36.4 ps
       - 10.0 ps
       - 7.4 ps
       - 9.7 ps (3.4 ps)
     * - ``ring_id``
       - 10.8 ps
       - 9.4 ps
       - 7.0 ps
       - 9.7 ps (3.7 ps)
     * - ``scan_in[23]``
       - 10.3 ps
       - 9.2 ps
       - 6.8 ps
       - 9.0 ps (3.2 ps)

  The top's own sign-off reads the partitions through their views in the same way. At the partition's inputs the views read setup at SS 14.8 to 22.6 ps and hold at FF 15.6 to 21.1 ps (5.8 to 9.1 ps of it from the early capacitances) better than flat timing with the derate (run ``signoff-7``). The project's flat timing check reads those paths across both netlists with the derate.
- A Liberty view has one table for each clock-to-output arc, and the installed OpenROAD's ``write_timing_model`` fills it from the late analysis. Within one corner the late analysis differs from the early one by the cells' input capacitance ranges (about 20% wide on ASAP7), by 11 to 17 ps on the partition's outputs at FF. The FF views, which serve hold, are therefore written from copies of the cell libraries whose ranges end at their lower value, and carry the early arrivals. The SS and TT views carry the late ones: setup is right at every corner, and hold read through the SS or TT view at a path leaving a partition is optimistic by up to about 5% of the partition's clock-to-output delay (flat timing read -10.5 ps at SS where the SS view read +14.6 ps, run ``signoff-3``). The project's flat timing check reads hold at SS, TT and FF across both netlists for that reason, and a chip that times hold at SS or TT on these views should do the same or add that margin.
- ASAP7 has one set of extraction rules, so one SPEF serves every corner.
- The netlists carry no supply pins. The top's netlist instantiates ``urpf_lookup`` four times, so a flat analysis needs both levels' netlists and the partition's SPEF read under each instance path.
- The mode SDCs place each port budget at the register nearest the mean clock arrival, as found at SS on the final database, and need nothing beyond SDC.

Registers at reset
------------------

A core reset puts every core register to its reset value. A ring reset changes no register except the captured DROP_HI half, and either reset clears the ring side's outstanding access. Addresses and fields are in the interface specification, Registers.

.. list-table::
   :header-rows: 1
   :widths: 16 10 74

   * - register
     - reset
     - what the block does with that value
   * - ENABLE
     - 0
     - Lookups are disabled on all four ports. Every request passes with reason 1 (lookups disabled) 15 cycles later, reads no table and counts nothing (no drop, foreign, malformed or forced count). Updates are still taken and committed, and with every request unchecked each staged row is written at once, so software loads the tables in this state.
   * - WAIT
     - 1024
     - A commit whose rows are still unwritten 1,024 cycles after it has passed the last table stage forces the next slot. That can happen only on an enabled port (Known limits).
   * - COMMITS
     - 0
     - Counts every committed transaction, 32 bits, wrapping.
   * - DISCARDS
     - 0
     - Counts every discarded transaction, 32 bits, wrapping.
   * - ERROR
     - 0
     - No transaction discarded since the reset. A discard writes its first error code (1 to 6).
   * - LEVEL
     - 0
     - The update queue is empty. The reset discards queued words, staged rows and the transaction in progress.
   * - FOREIGN, ENTRY, FORCED (each port)
     - 0
     - Count foreign-interface drops, malformed-entry drops and requests passed as not checked, 32 bits, wrapping.
   * - DROP_LO (each port and interface)
     - 0
     - Every drop counter is zero. The ``IF_COUNT``/4 rows of each port (64 in this release) are zeroed one a cycle after the core reset ends inside the block (two cycles after ``rst_n`` rises), and the last zero write lands two cycles after the last row's turn, ``IF_COUNT``/4 + 2 cycles (66) after the reset ends. A ring read whose access reaches a counter in that time answers pending, and error on the read that collects it.
   * - DROP_HI
     - 0
     - Returns the upper half of the last DROP_LO read answered good. A ring reset clears it, and a core reset leaves it.

Known limits
------------

- Forced commits (the design review, S1). A port that presents checked requests in every cycle, all of which use one table macro but never the row that a commit changes, keeps that row from being written. A flood from one /8 with a request in every cycle, while another level-0 row changes, does this. ``WAIT`` cycles after the commit has passed the last table stage, one request of that port gives up its table reads for the write, passes with reason 5 (not checked) and is counted in FORCED. Two forced requests of a port are at least ``WAIT`` + 19 cycles apart, so at the reset value of 1,024 that is at most 959,000 requests a second on a flooded port while updates flow. When the forced request writes the commit's last unwritten row itself, the next forced request follows ``WAIT`` + 20 cycles later if that row is a level-0 row and ``WAIT`` + 30 if it is a mask row. The slot is forced on the rows still unwritten in the cycle before it is chosen, so when another request leaves the last row's macro idle in the very cycle of the choice, that row is written at once, the slot is forced all the same, and the next transaction starts one cycle sooner. For a level-0 row, that is an unchecked request directly ahead of the forced one on the port. For a mask row, it is a request that does not read that mask table, 11 cycles ahead of the forced one, and such a request 10 to 6 cycles ahead gives ``WAIT`` + 20 to ``WAIT`` + 24. Both give ``WAIT`` + 19. No pair comes closer while ``WAIT`` is unchanged, since a commit's last row is written at the earliest in the cycle in which its slot is chosen, and the next transaction cannot start, commit and be forced sooner than when it is already queued. A probe simulation that is not part of the repository showed each of these spacings with a /8 flood on every port and two queued transactions, at ``WAIT`` 1, 2, 7, 20 and 300 for a mask row and 1 and 20 for a level-0 row, and random traffic with a continuous update stream at ``WAIT`` 1 and 2 (30 seeds each, about 41,000 pairs of forced requests) came no closer than ``WAIT`` + 19.

  Setting ``WAIT`` to 0 avoids it, and no request is then ever passed unchecked. The cost falls on the update stream. The committed transaction still answers every lookup from its staging rows, but the engine holds the next transaction until every row is written, that is for as long as the flood lasts, with no bound. The queue takes at most 2,052 more words (2,048 in the macro and two in each buffer), and then ``upd_ready`` stays low until the flood ends. A nonzero ``WAIT`` (at most 65,535) instead starts the next transaction at most ``WAIT`` + 27 cycles after the first request that sees each commit, and a two-word transaction then commits at most ``WAIT`` + 30 cycles after it. The cost is at most one unchecked request per port and transaction, at most 15,300 a second on a flooded port at 65,535. These bounds are derived from the RTL's wait rule and pipeline depth, not measured.
- A ring access within 20 ns of an edge of ``rst_n`` may be answered either as in reset (status error) or as out of it, because the ring side sees the core reset through two ``clk`` stages and a two-stage ``ring_clk`` synchronizer. A read whose core access is cut by a core reset returns either the right value with status good or status error, never a wrong value with good.
- The Liberty views' input setup and hold checks carry no OCV, and the FF views' hold checks also take the capturing clock early, so timing through the views reads every input check optimistic (What the views rest on).
- The partition's timing views model each data input by scalar setup and hold checks found with an ideal transition at the pin, while the first cell inside (often a hold buffer) slows as the transition grows: a 372 ps transition cost one path 132 ps of setup that the view did not show (run record ``signoff-4``). The top's flow holds every partition data pin within 60 ps through copies of the views with that max_transition, and at sign-off's extraction at SS the pins see at most 60.03 ps (``gen_port[0].u_lookup/scan_in[3]``, run ``signoff-7``). The hand-off views carry no such limit, and a parent must keep the transition at those pins as low.
- The partition's ``clk`` pin is 28.0 fF in its SS view (13.3 fF in run ``signoff-2``), since five SRAMs are fed from the clock port's net through a buffer about 160 um from the pin.
- The kit's SRAM macros (fakeram7_256x32, fakeram_256x64, fakeram7_64x256, fakeram7_2048x39, fakeregfile_64x64) have abstracts and typical-only Liberty views but no layout. Both GDS files hold them as empty cells, so the chip must merge the memories' real layouts and run DRC and LVS again. Every timing, power and IR figure that rests on them is an estimate, and timing carries 10% on their delays and checks.
