Design review
=============

The plan was reviewed against the requirements before design work began, by reading concrete cases through it and recomputing its budgets. A second reading of the plan added cases S1 to S3. Each row gives the failing case, its severity, the fix, and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A core register cannot answer within the one ring cycle that a flit spends in the slave, and the ring has no flow control, so in-place responses and back-to-back writes to core registers are lost.
     - high
     - Split reads: the first read answers pending and starts the access, a later read of the same address returns the result from a ring-side holding register. Posted writes into a one-entry buffer, answered busy while it is full.
     - bench runs ``test=ring`` (back-to-back accesses at the full ring rate, reads during a core reset, same and other addresses while pending)
   * - R2
     - A port at line rate never has a free slot, so a commit that waits for one never enters, the engine stalls all four ports and the queue fills in about 4 us.
     - high
     - Commits enter at once and their rows act as an overlay until each is written in a free or matching cycle. A row still unwritten after the wait limit takes the next slot, and a checked request there passes as not checked and is counted.
     - bench runs ``test=updates`` (all ports at full rate with sustained updates, reason-5 verdicts equal to FORCED, reload with enables clear) and ``test=commits``
   * - R3
     - A ring read of a counter in the cycle after its flush meets the regfile's undefined read during a write and returns a value that is too low or too high.
     - medium
     - A ring read of the row being written back takes the sum being written and a low count of zero.
     - bench run ``test=counters`` (reads in every phase of the flush while the interface drops in every cycle)
   * - R4
     - The kit's macro models OR writes into the old row, its regfile model has the wrong ports and fakeram7_64x256 has no model, so updates that clear bits and counter zeroing are simulated wrongly.
     - high
     - The project's own behavioural model of every macro, from its Liberty view with the LEF's pin names and overwriting writes.
     - every bench run (each load first writes all ones into a row of every macro, then clears it); ``test=errors`` (more than 2,048 queue words) and ``test=cases``
   * - R5
     - With ``IF_COUNT`` below 256, ports 2 and 3 index outside their mask and counter rows.
     - medium
     - Port P owns the ``IF_COUNT``/4 interfaces from P times ``IF_COUNT``/4; anything else is foreign. Counter rows use the low bits.
     - bench runs ``test=counters`` and ``test=cases`` (first and last interface of every port, nearest foreign ones)
   * - R6
     - The first request after reset is taken by the top but cleared by the partition's later reset stage, and gets no verdict.
     - medium
     - Request valids and ``upd_ready`` are released by the deepest reset stage. The first request looked up is in cycle *r* + 4.
     - bench run ``test=resets`` (request in cycle *r* + 3 ignored, *r* + 4 answered; first update beat)
   * - R7
     - A core reset clears the crossing's data while the ring side is still taking it, and the ring returns zero with status good.
     - medium
     - Resets clear only request and acknowledge registers. The payload is loaded when its request or acknowledge rises and is never reset.
     - bench run ``test=resets`` (core reset in each cycle of a crossing)
   * - S1
     - With updates flowing and a checked request in every cycle, every commit waits for the wait limit and then passes one request unchecked, about 950,000 packets a second on a loaded port.
     - high
     - Commits no longer wait for a slot (see R2). A request is passed unchecked only when one table port is used by every lookup for the whole wait limit and never at the staged row. That remains possible for a flood from one /8 while another level-0 row changes, and is listed as open. A wait limit of 0 removes it at the cost of stalling updates for the flood's length.
     - bench runs ``test=updates`` and ``test=commits``; the remaining case is open
   * - S2
     - A core reset during a split ring read leaves the ring side pending forever, or returns the enables from before the reset as good. An uncollected result also survives a write to the same register.
     - high
     - Either reset clears the ring side's outstanding-read, result and write flags, and an accepted write drops an uncollected result.
     - bench runs ``test=ring`` and ``test=resets``
   * - S3
     - A foreign interface with mode off, or with the lookup enable clear, meets two unconditional rules with opposite verdicts.
     - medium
     - One order for the verdict, the reason and the events: enable clear, then mode off, then foreign interface, then the table.
     - bench run ``test=errors`` (verdict order with enables clear, mode off and foreign interfaces)
