Jesolo-URPF plan
================

Jesolo-URPF is the IPv4 unicast reverse-path forwarding checker of a 12.8 Tb/s line card. Four 800GbE ports each present one request per core cycle, and the block returns a pass or drop verdict for each, 15 cycles later, after walking a five-level trie of customer source prefixes and testing the ingress interface against the matching set's ECMP or feasible-path mask. IPv6 sources are checked in a sister block.

The block is built as one top level, ``urpf_top``, and four instances of one hardened partition, ``urpf_lookup``, one for each port. Each partition keeps its own replica of the tables, so the four ports never compete for a memory. The top holds the route-update engine, the drop counters, the register ring slave and the retiming of the port buses. Both levels are closed on ASAP7 at 1.0 GHz.

What is seen at the ports and registers is specified in the interface specification. This plan covers how it is built.

Clocks, resets and modes
------------------------

=============  =============================================  ========  ========
clock          domain                                         func      shift
=============  =============================================  ========  ========
``clk``        every lookup, update and counter register      1.000 ns  10.0 ns
``ring_clk``   register ring slave only, asynchronous         5.000 ns  10.0 ns
=============  =============================================  ========  ========

There are two modes. In ``func`` both clocks run at speed. In ``shift`` the tester holds ``scan_en`` high and drives both clocks at 100 MHz on their own ports. Setup uncertainty is 30 ps and hold uncertainty 10 ps in both modes. We time the slow corner (SS, 0.63 V, 100 C) for setup and the fast corner (FF) for hold, with 5% derates early and late on cells and nets. The fakeram views are typical only, so the macros get 10%, and timing figures that rest on them are estimates.

Both resets are synchronous and pipelined from their ports. ``rst_n`` passes two top stages, a third top register beside each partition and a fourth inside the partition. The top keeps its own copy of the fourth stage, and that copy gates the request valids and ``upd_ready``, so a request is never taken by a register that its partition still holds in reset. With *r* the first cycle in which ``rst_n`` is high, the first request looked up is the one in cycle *r* + 4, and the first update beat is taken in cycle *r* + 5 at the earliest. ``ring_rst_n`` passes two ``ring_clk`` stages.

Each side of the ring crossing is cleared by its own reset and by a two-stage synchronized copy of the other domain's reset. These resets clear only the request and acknowledge registers and the ring side's access flags. The payload of the crossing is loaded when its request or acknowledge rises and is never reset, so a reset cannot change data that the other side is taking.

Minimum reset lengths follow from what each reset must reach:

- ``rst_n``: the core reset pipeline is 4 cycles deep, the ring side sees the core reset through a two-stage ``ring_clk`` synchronizer (up to 3 ring cycles, 15 ns), and an acknowledge already in flight needs one more ring cycle to settle. That is 4 + 15 + 5 = 24 core cycles, and we specify 32.
- ``ring_rst_n``: 2 ring stages plus a packet of two flits in flight, 4 ring cycles, against the 3 core cycles that the core side needs to see it. We specify 8.

Lookup partition
----------------

Tables
~~~~~~

================  ==============================  ==========================
table             content                         macros
================  ==============================  ==========================
level 0           256 entries, by ``src[31:24]``   1 fakeram7_256x32
levels 1 to 4     2,048 entries of 16 bits each   2 fakeram_256x64 per level
ECMP masks        64 sets of 256 bits             1 fakeram7_64x256
feasible masks    64 sets of 256 bits             1 fakeram7_64x256
================  ==============================  ==========================

The memory release withdraws the 256x128 shape that one level first used, so each deeper level is a pair of 256x64 banks with the same capacity. Entry *e* sits in row ``e[10:3]``, bank ``e[2]`` and slot ``e[1:0]``. A lookup reads one bank of the pair, so the other bank is idle in that cycle and latency is unchanged. Level-0 entries use bits 15:0 of the 32-bit word, because 256x32 is the narrowest 256-word shape of the release.

Pipeline
~~~~~~~~

Edges are counted from the request on the block port in cycle 0.

======  =================================================================================
edge    stage
======  =================================================================================
1       top input register
2       partition input register; enable, mode and foreign interface classified; a commit
        enters here; level-0 address presented
3       level-0 read
4       level-0 entry decoded, level-1 index (base plus ``src[23:18]``) registered
5, 6    level-1 read of one bank; bank and slot select, overlay select, decode and 11-bit add
        into the level-2 index
7, 8    level 2
9, 10   level 3
11, 12  level 4, then the set index into the mask macro address
13      ECMP or feasible row read
14      256-to-1 mask select by the pre-decoded interface, verdict and events into the
        partition output register
15      top output register, verdict on the port in cycle 15
======  =================================================================================

The latency is 15 cycles against the bound of 16. The spare cycle is kept for splitting the mask select if placed timing needs it. Lookups never stall, so the latency is the same for every request. Once a walk reaches a leaf, an empty or a malformed entry, the remaining levels are not read and the result is carried along.

The level loop is the critical structure. From the bank macro's clock edge, the loop holds the macro's clock-to-output (218 ps typical, about 240 ps derated), an 8:1 select of 16 bits, the 2:1 overlay select, the type decode and an 11-bit add into the index register. Everything that does not depend on the macro output (the next source bits, the interface decode, the overlay compare) is prepared a stage early.

Updates
~~~~~~~

Updates reach the tables through staging registers, one row for each of the eleven macros. The engine broadcasts each data word of a transaction as a staging write to all four partitions, which fills a 32-bit chunk of a staging row without touching any macro. On the last word of a clean transaction it sends the commit with an 11-bit mask of the staged macros.

A commit never waits for a free slot. It enters the pipeline at edge 2 with whatever slot is there and travels with it, so every lookup ahead of it has read the old contents at every level, and every lookup behind it reads the new ones. When the commit reaches the stage at which a level's macros are addressed, that level's staged rows become an overlay: a later lookup of a staged row takes the staging register instead of the macro output.

Each staged row is then written into its macro in the first cycle in which the lookup at that stage does not need the macro (no request, an unchecked request, a walk that has ended, the other bank, the other mask table) or reads exactly the staged row. Once written, the macro holds the new row and its overlay ends. The partition returns ``tbl_done`` when the commit has passed the mask stage and every staged row is written, and the engine holds the next transaction's first staging write until all four partitions have answered.

A macro that is read in every cycle, and never at its staged row, cannot be written without taking a read away from a lookup. This happens only when a port presents checked requests in every cycle that all use that macro, for example a flood from one /8 at line rate while a transaction changes another level-0 row. The commit wait limit bounds it: when a row is still unwritten ``WAIT`` cycles after the commit has passed the mask stage (1,024 after reset, 0 for no limit), the next slot at edge 2 is forced. The wait starts only there, so that every overlay is active and no slot is forced for a row that the commit has not reached yet. A forced slot writes only rows whose overlay is active, because a slot that wrote a later commit's row ahead of its commit would show that row to older lookups (a counterexample of the pipeline model). Its lookup reads no table, it writes every unwritten row as it passes, and a checked request in it passes with reason "not checked" and is counted. With ``WAIT`` at 0 no request is ever passed unchecked, and the engine then waits as long as the flood lasts.

A core reset discards the staging registers, the commit in flight and its overlays. Rows already written stay, so a commit can be left partly applied, and software reloads the tables after every core reset before it sets the lookup enables.

Protocol models
~~~~~~~~~~~~~~~

Two Murphi models check the update protocol (``make model``, outside CI). The message model has one engine and two partitions, each behind a two-deep queue so that every latency and skew between them occurs, with staging writes, commits, done pulses and core resets. Any message that a state does not expect is an error. It checks that no staging write reaches a partition with a live overlay, that every commit gets exactly one done from each partition, and that every state can return to idle (9,570 states, under a second).

The pipeline model follows one partition cycle by cycle with a single-macro level standing for level 0 and a banked level standing for the deeper levels and the masks, one staged row and one other row per macro, table contents as version numbers, lookups that address any row, and ``WAIT`` from 0 to 3. It checks that every lookup reads one whole version, that versions never go back, that done comes only after every row is written and within the wait limit, that at most one slot is forced per commit, and that no macro is read and written in one cycle except on an overlay hit (1,019,942 states, 139 s on four threads). To stay under five minutes it leaves out chunks, levels beyond two, the pipelined reset (reset is taken as atomic, which the 32-cycle minimum length and the engine's earlier reset stage make true) and a ``WAIT`` that changes during a commit. The bench covers those cases (``test=commits``, ``test=errors``).

The pipeline model found one fault and one weakness in the first statement of the protocol, and both rules above follow from them. A forced slot that wrote every unwritten row could write the next commit's row ahead of that commit's marker, so an older lookup saw the newer row; that counterexample is a directed test in ``test=commits``. A wait counted from the commit's entry forced a slot, and cost a checked request, before the deeper levels' overlays could drain on their own, so the wait now starts at the mask stage.

Partition ports
~~~~~~~~~~~~~~~

====================================================  =====  ===  ====================================
port                                                  width  dir  function
====================================================  =====  ===  ====================================
``clk``, ``rst_n``, ``scan_en``                       1      in   clock, stage-3 core reset, shift
``scan_in``, ``scan_out``                             4      i/o  four scan chains
``port_id``                                           2      in   port number, tied at the top
``cfg_enable``, ``cfg_wait_limit``                    1, 16  in   ENABLE bit and WAIT register
``req_valid``, ``req_data``                           1, 64  in   request
``vrd_valid``, ``vrd_data``                           1, 24  out  verdict
``drop_valid``, ``drop_iif``                          1, 6   out  drop event and its counter row
``err_foreign``, ``err_entry``, ``evt_forced``        1      out  one-cycle events
``tbl_valid``, ``tbl_mem``, ``tbl_row``,              1, 4,  in   staging write
``tbl_chunk``, ``tbl_data``                           8, 3,
                                                      32
``tbl_commit``, ``tbl_mask``                          1, 11  in   commit
``tbl_done``                                          1      out  every staged row written
====================================================  =====  ===  ====================================

Every partition port is registered inside the partition and again in the top, so the wires between the levels belong to one full cycle.

Top
---

Update engine and queue
~~~~~~~~~~~~~~~~~~~~~~~

The stream is taken with a registered ``upd_ready`` into the 2048x39 queue. A queue word is the low 38 bits of a beat and a bit that is set when any of bits 63:38 is set, so the engine sees error 6 without storing the whole beat. The queue macro has one port, so a two-word buffer on each side lets reads and writes alternate when both wait, and each side then gets one word every two cycles.

The engine checks each transaction as its words pass, broadcasts every data word as a staging write over the ``tbl`` bus, which has the same registered latency to every partition, and commits on the last word if the transaction was clean. A malformed transaction is never committed and is counted with its first error code. Its staging writes are harmless, because every committed row is written whole by its own transaction.

Drop counters
~~~~~~~~~~~~~

Each port has 64 counters of 64 bits in one fakeregfile_64x64. Every drop event increments an 8-bit low count in flip-flops. A flusher visits one interface every cycle in turn, reads its row, adds the low count and writes the sum back, so each low count is flushed at least every 128 cycles, even with ring reads taking every other slot, and cannot overflow. A ring read takes one flusher slot and returns the row plus the low count. When it reads the row that the flusher writes back in the same cycle, it takes the sum being written and a low count of zero, because the regfile does not define a read during a write. After a core reset the unit writes zero to all 64 rows before it flushes.

Register ring slave
~~~~~~~~~~~~~~~~~~~

Every flit passes the slave with one ring cycle of delay, and a request for this node is answered in place. A core register cannot be read within that cycle, since the crossing takes several ring cycles each way, so core accesses are split: a read starts the access and answers "pending", and the result lands in a ring-side holding register for a later read. Writes are posted into a one-entry buffer. The crossing is one four-phase request and acknowledge handshake with two-stage synchronizers each way.

Memories
--------

=======================  =====  ==========================  ===========
macro                    count  use                         area um2
=======================  =====  ==========================  ===========
fakeram7_256x32          4      level 0                     351 each
fakeram_256x64           32     levels 1 to 4, two banks    702 each
fakeram7_64x256          8      ECMP and feasible masks     1,556 each
fakeram7_2048x39         1      update queue                3,387
fakeregfile_64x64        4      drop counters               234
=======================  =====  ==========================  ===========

That is 11 macros in each partition and 5 at the top, 49 in all. Each macro is reached only through a wrapper, which holds chip enable and write enable low while ``scan_en`` is high. The kit's models OR each write into the old row, its regfile model has one port where the LEF and Liberty have two, and fakeram7_64x256 ships only a stub. Every macro therefore has the project's own behavioural model, written from its Liberty view with the LEF's pin names, with overwriting writes. A write cycle of an SRAM returns the old row. A regfile read of the row written in the same cycle returns all ones, which the design must never use. The same models serve RTL and netlist simulation.

Scan and clock gating
---------------------

Every register is a scan register. ASAP7's scan flip-flop has only an inverted output, and the flow maps plain flops to a cell that has no scan twin, so the flow swaps each flop for its scan version by script and stitches chains after placement. Each partition has four chains on ``clk``, stitched by clock branch: two through the registers of the free-running tree and two through those behind the clock gates, each of these starting on the free-running flop nearest its scan input, so that no chain crosses between the trees more than once. The top has seven ``clk`` chains and one ``ring_clk`` chain. No chain crosses a clock domain, ends on a synchronizer's first stage or holds more than about 700 registers.

Wide register banks with one write enable (the staging rows, the counter rows) are clocked through the clock-gate wrapper around the kit's ICG, whose test enable takes ``scan_en``.

Clock trees
-----------

The partition's tree is the tree builder's, built at the slow corner with the SRAM clock pins taken off before it and hung after it on the root net of the clock gates' tree, one buffer below the port, each through a buffer half way along a path clear of the macro columns. The five SRAMs whose clear path from that net is longer than 75 um (level 3, level 4 bank b and both masks) would hang on the far end of a branch that global routing takes round the mask column; they hang instead on one buffer of their own on the clock port's net, in the channel between the mask column and the east column, each through a feed buffer beside its pin. That longer port net also delays the gated tree behind the root buffer. Every SRAM is so clocked 36 to 100 ps ahead of the registers that launch its write data at FF (run record hold-variants-2), which keeps hold repair on their inputs small. The tree builder inserts no dummy loads in the partition.

The top's ``clk`` sinks lie in an L, the south band and the west column, and the tree builder clustered them as if they filled the die. Its upper branches crossed the partitions, one band branch was fed from the column 400 um back along the band, and the registers spread over 346 to 611 ps (``top-route-3``). The top therefore builds its own trunk: a root buffer at the ``clk`` pin, stations at most 95 um apart along the band to the column's foot and to partition 3, and three stations up the column. The registers of each band segment under a partition and of each third of the column hang on a tap at their centroid, each clock gate on a feed buffer beside it, and each partition's clock pin on a feed buffer below it. The tree builder builds only below the taps and the gates. After it, every tap, gate and partition is delayed to the latest of them by a chain of trunk buffers in front of its entry, with each partition counted at its pin plus its registers' mean clock latency, which the partition writes beside its views at SS. The midpoint of the view's earliest and latest clock pin would not serve, since the early SRAM clocks pull it 50 ps below the registers. Each memory clock pin hangs on a buffer beside it, fed two tree levels above the nearest register leaf buffer (in the north column the tap's own net), so that the memories are clocked no later than the registers that launch their inputs; fed at the leaf level, the register files' write clocks came 53.7 ps after those registers at FF, and their inputs took about 580 hold buffers (run record ``top-memory-clock-1``).

Floorplan
---------

The outlines are derived from the first synthesis: utilization is standard-cell area plus macro area over core area, 52% at the start. The partition is 1.5 high to 1 wide, and the block 3 wide to 1 high. Both outlines are fixed at RTL freeze.

Partition. All pins are on the south edge. The level 1 and 2 pairs stand in a column on the west edge, mirrored so that their pins face east, and the level 3 and 4 pairs in a column on the east edge with pins facing west. Each pair is stacked, and its select and add logic lies in a strip along its pin edge. Level 0 stands near the south pins in the centre. The ECMP and feasible macros are stacked in the centre with their pins facing the mask-select strip and its staging registers. A walk runs north on the west, across, south on the east, then into the mask select and back to the south pins. Macros sit flush with the core edge, and the strips leave room for the hold buffers that every fakeram input needs.

Block. The four partitions stand in one row on the south side, in port order, with 10 um channels between them, below the 12 um limit. A south band holds the port retiming registers and carries the ``tbl`` bus and the drop events. A west column holds the ring slave next to the ring pins, the update engine with the 2048x39 queue upright, and the four counter regfiles with their flush logic. No port bus crosses a channel.

Power
-----

Partitions use M1 to M5, with M2 rails and M5 straps over cells and macros, and their supply pins on M5. The top routes signals to M7, and its M8 and M9 mesh, fed at the chip's bump points, reaches the partitions' M5 pins through M6 and M7. M8 and M9 straps are 2.0 um wide, the deck's maximum, at pitches of 6.08 and 7.2 um. Over the partitions the top doubles its M6 and quadruples its M7 straps, and over the register files, which draw the most current of the top's own cells and lie furthest from the bumps, it adds M5 every 1.08 um and doubles M6 and M7. The 3% static IR-drop limit is split into 1.0% inside a partition and 2.0% in the top, because the drops of the two levels add. For the IR analysis each 256x64, 256x32 and 64x64 macro counts 1.2 mW, each 64x256 2.5 mW and the 2048x39 2 mW.

The chip's bump plan is not yet given, so the top's drop is analysed against an assumed one, which the integration notes ask the chip to confirm: 16 um bumps on an array of 43.2 um across and 37.69 um up, VDD and VSS alternating like a checkerboard, each bump centred on an M9 strap of its own rail. A pad covers three straps of its rail and feeds each at three points, 6 um apart. These points are the top's IR sources in its sign-off configuration. The sign-off analysis draws each partition's whole current at the middle of its supply pins, so the top places an M6 strap pair across that height. A grid fed at every strap end would show less drop than the chip will see.

Size
----

The requirements estimated about 22,000 placed cells per partition and 12,000 at the top. The first placements (runs ``lookup-place-1`` and ``top-place-1``) measured far other figures, and we correct the planned size to them:

===============  ==========  ==========  ============  ============  ============  ============
level            estimate    corrected   first placed  routed 1.0    routed 1.2    flip-flops
===============  ==========  ==========  ============  ============  ============  ============
``urpf_lookup``  22,000      8,000       8,054         12,407        9,004         2,090
``urpf_top``     12,000      22,000      22,449        27,014        25,376        4,259
block            100,000     55,000      54,665        76,642        61,392        12,619
===============  ==========  ==========  ============  ============  ============  ============

The routed columns come from runs ``signoff-1`` (release 1.0) and ``signoff-7`` (release 1.2) and include the hold buffers: about 3,900 in each partition and 3,650 at the top in release 1.0, 648 in each partition and 1,570 at the top in release 1.2, which takes them out at their cause (Clock trees).

The partition holds every function of the plan, so we correct its planned size to about 8,000 cells rather than add logic. Its flops are the staging rows (1,056), the pipeline and the port registers. The top is larger than planned because the drop counters keep an 8-bit low count for each of the 256 interfaces (2,048 flops), and because a quarter of its synthesized cells are buffers. ``IF_COUNT`` moves both figures the wrong way: 128 would halve the low counts and shrink the top toward 12,000, but it would also shrink the mask select and take the partitions further from their estimate, and the block total further from 100,000. We keep ``IF_COUNT`` at the planned 256, which gives every port 64 interfaces and the full mask width. The corrected plan is about 8,000 cells per partition and 22,000 at the top, about 55,000 in all.

The limits' ``cells`` setting (44,000 for the partition, 24,000 for the top) is a ceiling, against which sign-off compares the synthesized cells. Both levels stay under it (7,773 and 22,042 synthesized cells in run ``signoff-1``), so the corrected size needs no exception.

Outlines
--------

The partition's core follows from the first synthesis: 1,073 um2 of standard cells and 9,081 um2 of macros at 52% utilization give 10,154 / 0.52 = 19,527 um2, which at 1.5 high to 1 wide is 114.05 x 170.91 um (run ``lookup-place-1``: 52.10%). A column of four stacked 256x64 banks is 168 um high, so the west and east columns fill the height with 2.9 um to spare, and rows remain under each column so that its straps join the rest of the grid.

The block follows from the routed partition's abstract (116.26 x 173.31 um with its halo and pin margin): four partitions and three channels of 10.32 um are 496.0 um, the west column adds the rest of the width, and a south band of 12.96 um, with 1.08 um core margins and the row grid, gives the die of 565.38 x 188.46 um, 3.00 to 1 (run ``top-route-3``). The top's own cells (4,091 um2 routed) fill the band, the channels and the west column; its outline is set by the partitions and the channel limit, not by a utilization.

RTL freeze
----------

The RTL is frozen at commit ``266e2b0``, the last commit that changed ``rtl/``. The routed runs of both levels (``lookup-route-4``, ``top-route-3``) and the design review call for no RTL change: the partition signs off, and the top's misses (setup on the drop counters, port skew, hold, slew, scan output buffers, IR drop) lie in its clock tree, its repairs and its grid. Review item S1 stays open with the behaviour that the interface specification gives. From the freeze on, an RTL change needs a reason from a report, a review finding or a failing test, and CI (``make test``) runs line and branch coverage of both levels against 90% on every commit.

The outlines are fixed at the freeze:

===============  ======================  ====================  ==========================================
level            die                     shape                 basis
===============  ======================  ====================  ==========================================
``urpf_lookup``  116.26 x 173.31 um      core 1.499 : 1        52.10% start utilization (``lookup-place-1``); 55.7% routed with tree and hold buffers (``lookup-route-4``)
``urpf_top``     565.38 x 188.46 um      3.00 : 1              four partitions, channels of 10.32 um, south band and west column (``top-route-3``)
===============  ======================  ====================  ==========================================
