Jesolo-URPF interface
=====================

Jesolo-URPF checks the IPv4 source address of every packet on four ports against a table of customer prefixes and returns a verdict for each request. This note gives everything that can be seen at the block's ports: the words on each bus, the timing of each transfer, the registers on the ring, and the outcome wherever two requests meet on one address or resource. A testbench can be written from it without reading the RTL.

Cycles are counted on ``clk``. Cycle *c* is the period that begins with rising edge *c*. A signal that is "on the port in cycle *c*" is sampled by the block at edge *c* + 1.

Ports
-----

==================  =====  ===  =========  ==============================================
port                width  dir  clock      function
==================  =====  ===  =========  ==============================================
``clk``             1      in   --         core clock, 1.0 GHz
``rst_n``           1      in   clk        core reset, active low, synchronous
``req0_valid``      1      in   clk        request valid, port 0 (likewise ``req1`` to ``req3``)
``req0_data``       64     in   clk        request word, port 0
``vrd0_valid``      1      out  clk        verdict valid, port 0 (likewise ``vrd1`` to ``vrd3``)
``vrd0_data``       24     out  clk        verdict word, port 0
``upd_valid``       1      in   clk        update beat valid
``upd_data``        64     in   clk        update beat
``upd_ready``       1      out  clk        update beat accepted when high with ``upd_valid``
``ring_clk``        1      in   --         ring clock, 200 MHz, asynchronous to ``clk``
``ring_rst_n``      1      in   ring_clk   ring reset, active low, synchronous
``ring_id``         8      in   --         this block's node number, a strap
``ring_in_valid``   1      in   ring_clk   flit valid from the ring
``ring_in_data``    34     in   ring_clk   flit from the ring
``ring_out_valid``  1      out  ring_clk   flit valid to the ring
``ring_out_data``   34     out  ring_clk   flit to the ring
``scan_en``         1      in   --         scan shift enable, low in functional mode
``scan_in``         24     in   --         scan chain inputs
``scan_out``        24     out  --         scan chain outputs
==================  =====  ===  =========  ==============================================

Every output comes from a register. Every input is registered before it reaches logic, except ``ring_in_valid``, ``ring_in_data`` and ``ring_rst_n``, whose response logic lies ahead of the single ring register so that a flit passes in exactly one ring cycle. ``ring_id`` must be static while ``ring_rst_n`` is high.

Requests and verdicts
---------------------

Each port takes at most one request per cycle. There is no backpressure: every request taken gets exactly one verdict, on the same port, 15 cycles later, in request order.

Request word (``reqP_data``):

=======  ============  ====================================================
bits     field         meaning
=======  ============  ====================================================
31:0     ``src``       IPv4 source address
39:32    ``iif``       logical ingress interface
41:40    ``mode``      0 strict, 1 loose, 2 feasible path, 3 off
61:42    ``handle``    packet handle, returned unchanged
63:62    --            reserved, ignored
=======  ============  ====================================================

Verdict word (``vrdP_data``):

=======  ============  ====================================================
bits     field         meaning
=======  ============  ====================================================
19:0     ``handle``    the request's handle
20       ``drop``      1 drop, 0 pass
23:21    ``reason``    reason code, below
=======  ============  ====================================================

A request on port P in cycle *c* gives ``vrdP_valid`` high with its verdict in cycle *c* + 15. ``vrdP_valid`` is low in every other cycle. ``vrdP_data`` is don't-care while ``vrdP_valid`` is low.

Verdict rules
~~~~~~~~~~~~~

The rules are applied in this order, and the first that applies gives the verdict:

=====  =================================================  ====  ======  =====================
order  condition                                          drop  reason  event
=====  =================================================  ====  ======  =====================
1      the port's lookup enable is clear                  0     1       --
2      ``mode`` is 3 (off)                                0     0       --
3      ``iif`` is foreign to the port                     1     3       foreign error
4      the request lost its table reads to a forced       0     5       forced commit
       commit (see Updates)
5      the walk ends on an empty entry                    1     0       drop count
6      the walk meets a malformed entry                   1     4       entry error, drop count
7      loose, and the walk ends on a leaf                 0     3       --
8      strict, leaf, ``iif`` bit set in ECMP mask         0     2       --
9      strict, leaf, ``iif`` bit clear in ECMP mask       1     1       drop count
10     feasible, leaf, ``iif`` bit set in feasible mask   0     4       --
11     feasible, leaf, ``iif`` bit clear                  1     2       drop count
=====  =================================================  ====  ======  =====================

Reason codes therefore read, for a pass: 0 off, 1 lookups disabled, 2 strict match, 3 loose match, 4 feasible match, 5 not checked. For a drop: 0 no route, 1 strict mismatch, 2 feasible mismatch, 3 foreign interface, 4 malformed entry. Codes 6 and 7, and drop codes 5 to 7, are never produced.

A request that rules 1 to 3 decide reads no table. Such a request is called unchecked below, and every other request is checked.

``IF_COUNT`` is 256 in this release (a package parameter, allowed 128 to 256 in powers of two). Port P owns the ``IF_COUNT``/4 interfaces from P times ``IF_COUNT``/4. An ``iif`` at or above ``IF_COUNT`` is foreign, and so is one whose two bits above its low log2(``IF_COUNT``/4) bits differ from P. The mask bit tested is bit ``iif`` of the 256-bit mask, and the drop counter is row ``iif`` mod (``IF_COUNT``/4) of the port.

Trie walk
~~~~~~~~~

The table is a five-level leaf-pushed multibit trie with strides 8, 6, 6, 6 and 6. Level 0 has 256 entries indexed by ``src[31:24]``. Levels 1 to 4 have 2,048 entries each. An entry is 16 bits:

=======  ===============================================================
bits     meaning
=======  ===============================================================
15:14    type: 0 empty, 1 leaf, 2 pointer, 3 reserved
10:0     pointer: base index of a 64-entry node in the next level
5:0      leaf: set index
=======  ===============================================================

Bits that a type does not use are ignored. At level L (1 to 4) the entry index is the previous pointer's base plus the next six source bits (``src[23:18]``, ``src[17:12]``, ``src[11:6]``, ``src[5:0]``), added modulo 2,048. The walk stops at the first entry that is not a pointer. A pointer at level 4 and the reserved type are malformed.

The set index selects row *s* of the ECMP mask table and of the feasible mask table (64 rows of 256 bits each). Bit *i* of a row stands for interface *i*.

Update stream
-------------

Beats are 64-bit words on ``upd_data``. A beat is taken in each cycle in which ``upd_valid`` and ``upd_ready`` are both high. ``upd_ready`` comes from a register and does not depend on ``upd_valid`` in the same cycle. Taken beats are queued (2,048 words and a few in flight) and applied in order. ``upd_ready`` is low while the queue is full.

Update beat:

=======  ==========  ==============================================================
bits     field       meaning
=======  ==========  ==============================================================
31:0     payload     header: bits 7:0 the row, bits 31:8 zero. Data: one 32-bit chunk
35:32    macro       0 level 0, 1 to 8 levels 1 to 4 banks A and B (1 L1A, 2 L1B,
                     3 L2A, 4 L2B, 5 L3A, 6 L3B, 7 L4A, 8 L4B), 9 ECMP, 10 feasible
36       header      1 for a header word
37       last        1 on the last word of a transaction
63:38    --          must be zero
=======  ==========  ==============================================================

A transaction is the run of words up to and including one with ``last`` set. For each table row that it changes it holds a header (macro and row) followed by the row's data words in chunk order: one for level 0 (bits 15:0 the entry, bits 31:16 stored and never read), two for a bank row (chunk 0 row bits 31:0, chunk 1 row bits 63:32), eight for a mask row (chunk *k* mask bits 32 *k* + 31 to 32 *k*). The data words of a header carry the header's macro field.

Bank rows hold four entries. Entry *e* of level L lies in bank A if ``e[2]`` is 0 and bank B if it is 1, in row ``e[10:3]``, at bits 16 ``e[1:0]`` + 15 to 16 ``e[1:0]`` of the 64-bit row.

A transaction is applied whole, to all four ports at once, or not at all. It is discarded, and counted with its first error, when one of these holds:

====  ====================================================================
code  error
====  ====================================================================
1     a data word with no header before it in the transaction, or whose macro differs from its header's
2     a macro field of 11 to 15
3     a row above 63 for a mask table (9 or 10)
4     a header or ``last`` that ends a row with the wrong number of data words
5     a second header for one macro in the transaction
6     a reserved bit set (bits 63:38, or header bits 31:8)
====  ====================================================================

When one word breaks several rules, the lowest code is counted. Error 4 is found at the header or ``last`` word that ends the short or long row.

Every lookup sees one whole table version: a request sees either every row of a transaction or none of it. The version that a request sees is fixed when it enters its partition, two cycles after it is on the port, and requests on one port see versions in order. A transaction is visible to every request of port P that is on the port in cycle *t* + 1 or later, where *t* is the cycle in which that partition received the commit. That cycle is not visible at the ports, so the testbench accepts any switch point that is the same for all requests of a port. All four ports switch at the same cycle. If the update queue is empty and the previous transaction fully written when a transaction's first word is taken, every request on the port 9 or more cycles after its last word is taken sees that transaction.

Commits and forced commits
~~~~~~~~~~~~~~~~~~~~~~~~~~

A commit takes effect at once. Its rows are held in staging registers, which answer every later lookup of those rows, until each row has been written into its macro in a cycle in which no lookup needs that macro, or in which the lookup reads that very row. When a row is still unwritten ``WAIT`` cycles (1,024 after reset, 0 for no limit) after the commit has passed the last table stage, the request in the next slot to enter the partition gives up its table reads, and the unwritten rows are written in its place. The forced request is the one on the port ``WAIT`` + 11 cycles after the first request that sees the commit. ``WAIT`` is compared in every cycle, so a new value also applies to a commit that is already waiting. If that request is checked, it passes with reason 5 (not checked) and the port's forced-commit count rises by one. If it is unchecked, it gets its usual verdict and event, and FORCED does not rise. The next transaction starts only when every row of the current one is written in all four partitions.

Reset
-----

``rst_n`` resets the core clock domain and ``ring_rst_n`` the ring domain. Each can be asserted alone or with the other, in any cycle.

Let cycle *r* be the first cycle in which ``rst_n`` is high after a reset. Requests on the ports in cycles up to *r* + 3 are ignored and get no verdict. A request in cycle *r* + 4 or later is looked up. ``upd_ready`` is low from the third cycle of a reset up to *r* + 4 and high from *r* + 5. Beats taken in the first two cycles of a reset are discarded with the queue. Verdicts of requests taken before the reset are not produced once ``rst_n`` is low, except that ``vrdP_valid`` may still be high in the first 2 cycles of the reset for requests that were already in the output registers.

A core reset clears the lookup enables (every request then passes with reason 1), sets ``WAIT`` to 1,024, empties the update queue, discards staged rows and the transaction in progress, and zeroes every drop counter and every count register (COMMITS, DISCARDS, ERROR, FOREIGN, ENTRY, FORCED). Table contents are not cleared, and a commit whose rows were being written can be left partly applied: software reloads the tables after every core reset before it sets the enables. The drop counters are zeroed in the ``IF_COUNT``/4 + 2 cycles from cycle *r* + 2, in which the reset ends inside the block (cycles *r* + 2 to *r* + 67 in this release), and a ring read whose access reaches a counter in that time answers ``pending``, and ``error`` on the read that collects it.

A ring reset clears the ring slave. Flits that arrive while ``ring_rst_n`` is low, and in the first 2 ring cycles after it rises, are dropped, and ``ring_out_valid`` is low one ring cycle later for that time. A posted write whose data flit arrives before ``ring_rst_n`` falls takes effect, and one whose data flit arrives later is lost. A ring reset does not disturb lookups, updates or counting.

Minimum reset lengths: ``rst_n`` low for at least 32 ``clk`` cycles, ``ring_rst_n`` low for at least 8 ``ring_clk`` cycles. The derivation is in the plan (Clocks, resets and modes).

Register ring
-------------

The ring carries one 34-bit flit per ``ring_clk`` cycle, with no flow control. Every flit that enters on ``ring_in`` leaves on ``ring_out`` exactly one ring cycle later, changed only when it belongs to a request for this node. One master accesses the block.

Flit format:

=======  ================================================================
bits     meaning
=======  ================================================================
33:32    kind: 1 command, 2 data; 0 and 3 pass unchanged
31:24    command: node number
23       command: 0 request, 1 response
22       command: 1 write, 0 read
21:20    command: status (0 good, 1 pending, 2 busy, 3 error)
19:16    command: reserved, passed unchanged
15:0     command: register address
31:0     data: the register value
=======  ================================================================

A packet is a command flit followed by a data flit in the next ring cycle. When a request (bit 23 clear) arrives whose node equals ``ring_id``, the block answers in place: the command flit leaves with bit 23 set and the status, and the data flit leaves with the read value for a read and unchanged for a write. All other flits pass unchanged.

Registers
~~~~~~~~~

=============  ========  ======  =========  ====================================================
address        name      access  reset      content
=============  ========  ======  =========  ====================================================
0x0001         ENABLE    RW      0          bits 3:0, lookup enable of ports 3 to 0
0x0002         WAIT      RW      1024       bits 15:0, commit wait limit in cycles, 0 no limit
0x0003         COMMITS   RO      0          transactions committed
0x0004         DISCARDS  RO      0          transactions discarded
0x0005         ERROR     RO      0          bits 2:0, error code of the last discarded transaction
0x0006         LEVEL     RO      0          bits 11:0, words in the update queue macro
0x0010 + P     FOREIGN   RO      0          port P's requests dropped for a foreign interface
0x0014 + P     ENTRY     RO      0          port P's requests dropped for a malformed entry
0x0018 + P     FORCED    RO      0          port P's requests passed as not checked
0x0200 + ...   DROP_LO   RO      0          drop count, bits 31:0; address 0x200 + 128 P + 2 R
0x0201 + ...   DROP_HI   RO      0          drop count, bits 63:32, of the last DROP_LO read
                                            answered good
=============  ========  ======  =========  ====================================================

R is the counter row, ``iif`` mod (``IF_COUNT``/4). Counts are 32 bits and wrap, and drop counts are 64 bits. Unused register bits read as zero and are ignored on writes. A drop count counts every request of port P on interface I that was dropped for rules 5, 6, 9 or 11. Foreign drops are not counted there.

Every register except DROP_HI lives in the core domain and is reached through a clock crossing, so these accesses are split:

- A read of a core register answers ``pending`` and starts the access. When the value has arrived, the next read of the same address answers ``good`` with the value and frees the result. A read of the same address before then answers ``pending`` again and starts nothing.
- A read of another address while a read is in flight, and any read while a write is in flight, answers ``busy`` and starts nothing. A read of another address when a result has arrived but not been collected drops that result and starts the new access.
- A write is posted and answered ``good`` at once. It answers ``busy``, and is lost, while an earlier access is still in flight. An accepted write drops any uncollected read result.
- A DROP_LO read answered ``good`` returns bits 31:0 and captures bits 63:32 of the same count. A read of an owned DROP_HI address returns the captured half at once with status ``good``, whatever the state of the core or of an access, and changes no access or result. Only a ring reset clears the captured half.
- The data flit of a read answered ``pending``, ``busy`` or ``error`` carries zero.
- An access to an unknown address, a write to a read-only register, an access to either half of a drop count of an interface that the port does not own, and any access to a core register while the ring side sees the core in reset, answer ``error`` and start nothing, even while another access is in flight, and leave that access and any waiting result as they were.

A core access has its result within 7 ring cycles of the read that starts it.

A core reset or a ring reset clears the ring side's outstanding read, result and write flags, so the first read after either reset starts a new access. Because the ring side sees ``rst_n`` through a synchronizer, an access that starts within 20 ns of an edge of ``rst_n`` may be answered either as in reset or as out of it. A read whose core access is cut by a core reset either returns the right value with ``good`` or answers ``error``, never a wrong value with ``good``.

Where requests meet
-------------------

===============================================  ==============================================================
case                                             outcome
===============================================  ==============================================================
two staging writes to one row                    the later word wins; a transaction with two headers for one
                                                 macro is discarded (error 5)
a lookup and a commit on one entry               the lookup sees the old entry if it entered its partition
                                                 before the commit, the new one otherwise, at every level
a commit and an unchecked request                the request gets its usual verdict and event, and FORCED
                                                 does not rise
a commit forced on a checked request             pass, reason 5, counted in FORCED
a drop and a ring read of one counter            the read counts every drop that reached the counter before
                                                 the core access and none after it
the flusher and a ring read on one row           the read returns the count including the low count being
                                                 flushed; reads of one counter never go backwards
two ring accesses while one is pending           as listed under Registers: pending, busy or a new access
a ring write while the posted buffer is full     ``busy``, the write is lost
an access during a core reset                    ``error`` for core registers; DROP_HI answers at once
an access during a ring reset                    the flits are dropped and no response leaves
===============================================  ==============================================================

Scan
----

In shift mode ``scan_en`` is high and both clocks run at 100 MHz. Chain *k* runs from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 15 are the partitions' (four for each partition, chain 4 P + *j* in partition P), chains 16 to 22 are the top's ``clk`` chains, and chain 23 is the top's ``ring_clk`` chain. The chains invert (the scan flip-flop has only an inverted output), so a pattern comes out inverted when a chain holds an odd number of inversions. The chain lengths are given in the scan report of each build.

A partition chain is one flip-flop longer at each end than inside its partition. The top registers ``scan_in[k]`` in a scan flip-flop on ``clk`` next to the pin before the partition's chain *j*, and registers the partition's chain output in a second one before ``scan_out[k]``. Chain 4 P + *j* therefore holds the length of partition P's chain *j* plus two, and its two extra inversions leave the polarity of the pattern unchanged.

Pin order
---------

Every request, verdict and update pin is on the south edge, in the parser's order, west to east:

1. ``upd_valid``, ``upd_data[0]`` to ``upd_data[63]``, ``upd_ready``
2. for P = 0 to 3, under partition P: ``reqP_valid``, ``reqP_data[0]`` to ``reqP_data[63]``, ``vrdP_data[0]`` to ``vrdP_data[23]``, ``vrdP_valid``
3. ``clk`` and ``rst_n`` between the groups of ports 1 and 2

The ring pins, ``ring_id``, ``scan_en``, ``scan_in`` and ``scan_out`` are on the west edge.
