# Jesolo-URPF

Jesolo-URPF is the IPv4 unicast reverse-path forwarding checker of a 12.8 Tb/s line card. Four 800GbE ports each present one request per 1.0 GHz cycle, and the block answers each with a pass or drop verdict 15 cycles later, after walking a five-level trie of customer source prefixes and testing the ingress interface against the matched set's ECMP or feasible-path mask. Updates arrive as a stream and are applied whole, so no lookup ever sees a half-applied change. The block is one top, `urpf_top`, with four hardened lookup partitions, `urpf_lookup`, and 49 SRAM macros, built on ASAP7.

<img src="doc/layout_top.png" width="700" alt="routed top">

The routed top of run `signoff-7`, drawn by `make picture-top` without the supply straps: the four partitions in port order (blue), the drop counter register files and the upright update queue (orange) with their logic in the west column, and the port retiming registers in the south band.

## Status

**Release 1.2, at commit `1cbab27` (run `signoff-7`): SIGNOFF PASS at both levels, and every own check passes.** Release 1.2 is release 1.1 with the drop counter repair (Changes in release 1.2). Run `signoff-7` started `make signoff` on a clean clone of `dfc1681` with an empty build folder, built and signed off the partition and took the top through detailed routing. Its ECO stage would have stopped on its own guard, so the run was stopped there, the clone was fast-forwarded to `1cbab27`, which changes only the ECO's swap session, and `make signoff` ran again in the same build. It kept every stage whose inputs were unchanged and ran the top's ECO, GDS and views, `signoff run` on both levels and the own checks at `1cbab27`. `signoff run` passed at both levels with every release 1.1 goal, which release 1.2 keeps, and the own checks (scan shift, reset, flat timing across both levels at SS, TT and FF, targets) pass. Every 1.2 figure in the next table comes from `signoff-7`. Commits after `1cbab27` change documents, records, analysis scripts and one bench test only (Since release 1.2). The partition is the same as in release 1.1. **Release 1.1, at commit `5849d6e` (run `signoff-6`), and release 1.0, at commit `a229a66` (run `signoff-1`), are signed off with every own check passing,** and each stays buildable from its commit, with the drop counter fault that release 1.2 mends. The runs between them and their failures are in the run records (`signoff-2` to `signoff-6`, `release12-run-1`).

The hand-off views of both levels (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, an SDC for each mode, and the partition's register clock latency) are gathered by `make handoff` after `make signoff`. The integration notes list them with what each was built from and which step read it, together with the chip team's checklist and the known limits.

| target | specification | 1.0 (`signoff-1`) | 1.2 (`signoff-7`) | source |
|---|---|---|---|---|
| lookups per cycle | 4.0 | 4.0 | 4.0 | bench `test=workload` |
| latency | at most 16 cycles | 15 | 15 | bench, every request |
| torn updates under load | none | none seen | none seen | bench `test=updates`, `test=commits` |
| partition setup at SS, 1.0 GHz | slack at least 0; release 1.1: at least +30 ps | +36.4 ps | +35.0 ps | signoff `slack`, `goals` |
| partition hold at FF | slack at least 0 | +11.1 ps | +0.5 ps | signoff `slack` |
| top setup at SS, 1.0 GHz | slack at least 0; release 1.1: at least +7.0 ps | +7.0 ps | +10.4 ps | signoff `slack`, `goals` |
| top hold at FF | slack at least 0 | +13.0 ps | +7.9 ps | signoff `slack` |
| flat timing across the hierarchy | slack at least 0 | setup +1.6 ps, hold +12.3 ps (at FF only) | setup +10.4 ps at SS; hold +7.7 ps at SS, +11.9 ps at TT, +0.5 ps at FF; partitions 14.0 ps before to 2.9 ps after the top's mean clock arrival (limit 30) | own check `flat_timing` |
| partition hold buffers | release 1.1: at most 800 | 3,930 | 648 | own check `targets` |
| partition placed cells | release 1.1: at most 9,500 | 12,407 | 9,004 | signoff `goals` |
| partition cell area | release 1.1: at most 1,500 um2 | 1,783.6 um2 | 1,433.7 um2 | signoff `goals` |
| partition power at TT, bench workload | release 1.1: below 52.1 mW | 52.1 mW | 51.8 mW | signoff `power`, `goals` |
| top hold buffers | release 1.1: lower than 1.0 | 3,650 | 1,570 | own check `targets` |
| top placed cells | release 1.1: at most 27,014 | 27,014 | 25,376 | signoff `goals` |
| top cell area | release 1.1: at most 4,067.5 um2 | 4,067.5 um2 | 3,891.3 um2 | signoff `goals` |
| top power at TT, bench workload | reported, no limit | 255.2 mW (240.2 in macros) | 254.3 mW (238.9 in macros) | signoff `power` |
| port register skew | at most 50 ps | partition 30.2 ps, top 27.0 ps | partition 41.2 ps, top 29.2 ps | signoff `clocks` |
| slew | at most 0.32 ns | met at both levels | met at both levels | signoff `electrical` |
| SLVT share | at most 28% | partition 0.3%, top 0.9% | partition 0.0%, top 1.1% | own check `targets` |
| partition start utilization | 52% | 52.10% (run `lookup-place-1`) | unchanged | placement report |
| partition outline | 1.5:1, 20,100 to 20,200 um2 | 116.26 x 173.31 um, 20,148 um2 | unchanged | signoff `goals` |
| block outline | 3:1, 106,400 to 106,700 um2 | 565.38 x 188.46 um, 106,552 um2 | unchanged | signoff `goals` |
| channels | at most 12 um | 10.32 um | unchanged | own check `targets` |
| routing layers | partition M5, top M7, M8 and M9 power | partition M2 to M5, top M2 to M7 | unchanged | signoff `routing` |
| static IR drop | 1.0% partition, 2.0% top, 3% in all | 0.70%, 1.86%, 2.55% | 0.63%, 1.86%, 2.49% | signoff `ir`, own check `targets` |
| DRC, LVS | clean | clean at both levels | clean at both levels | signoff `drc`, `lvs` |
| scan shift through every chain | every bit | 4 partition and 24 block chains, 0 wrong | 4 partition and 24 block chains, 0 wrong | own check `scan_shift` |
| control outputs after reset | never unknown | none unknown | none unknown | own check `reset_x` (Icarus) |
| line and branch coverage | 90% | 100% and 100% at both levels | 100% and 100% at both levels | signoff `coverage` |
| mutants caught | 85% all, 70% control | 90% and 100% at both levels | 90% and 100% at both levels | signoff `mutants` |

Timing, power and IR figures that rest on the fakeram views are estimates, because those views are typical only, and the kit's memories have no layout, so both GDS files hold them as empty cells. The top's IR drop is analysed against an assumed bump array (plan, Power), and the sign-off analysis draws each partition's whole current at the middle of its supply pins, where the top places an M6 strap pair. "Unchanged" marks a figure that the release 1.1 and 1.2 flows do not touch and that their runs reproduce.

### Since release 1.2

- The bench test `errors` sets a header's reserved bits 8 and 31 each in a transaction of its own, and one of bits 30:9 in a third, where it set one random bit of 31:8. With the engine's header check narrowed to bits 31:9, the bench at `1cbab27` passed `test=errors` at seeds 1 to 12 and the new one fails it at seeds 1, 2 and 9 (probe builds outside the repository). The RTL is unchanged.

### Changes in release 1.2

Release 1.2 mends one fault of the drop counters and keeps every target of release 1.1 (run records `release12-run-1`, `signoff-7`):

- After a core reset, the drop counters' zeroing flag cleared while the zero writes of the last two rows were still in the two-stage write pipeline, so a ring read reaching the counter unit in those two cycles returned the row's count from before the reset, or all ones, with status good. The unit now answers error until the last zero write has landed, `IF_COUNT`/4 + 2 cycles after the reset ends inside the block (interface specification, Reset). The bench test `zeroing` reads rows 60 to 63 of port 2 with the command in every cycle around the end of the zeroing, and fails on the release 1.1 RTL. `make bench-if128` runs it on a copy of the RTL with `IF_COUNT` 128, and CI runs both.
- The top's ECO reads its port budgets again once the routes are extracted, so that they count from a register chosen on the routed tree, as sign-off chooses on the final database. Chosen when the tree was built, the reference lay later than sign-off's, and the flow's +10.1 ps was +1.3 ps at sign-off on `scan_in[7]` (run record `release12-run-1`).
- The ECO's threshold swaps leave hold buffers alone, as they leave registers, since the swap otherwise replaced a hold buffer with a buffer of another footprint.
- `make view-margin` measures how much better the Liberty views of both levels read each input's setup and hold checks than flat timing with the 5% derate (integration notes, What the views rest on).
- The interface specification and the integration notes give the figures where the ports and registers meet as bounds, each read from the RTL and tried in a probe simulation that is not part of the repository: the update switch cycle, the visibility of a transaction, the forced request, the reset of `upd_ready`, the zeroing window, the ring reset window, one master, the bound of a core access, and the busy rules of the error and drop count bullets.

### Changes in release 1.1

Release 1.1 takes the hold buffers out at their cause (run records `lookup-hold-study-1`, `hold-variants-1`, `release11-run-1`, `signoff-2`, `hold-variants-2`, `signoff-3`, `signoff-4`, `signoff-5`, `top-memory-clock-1` and `signoff-6`):

- The partition's SRAM clocks hang on the root net of the clock gates' tree, one buffer below the port, through a buffer half way along a path clear of the macro columns, so that most SRAMs are clocked ahead of the registers that launch their write data. The five SRAMs more than 75 um from that net (level 3, level 4 bank b and both masks) hang instead on one buffer of their own on the clock port's net, in the channel between the mask column and the east column, each through a feed buffer beside its pin. The clear-path test closes the gaps between abutting macros.
- The partition's tree builder inserts no dummy loads, and a chain's last flop more than 25 um from its `scan_out` pin drives the wire through a buffer beside it.
- Hold repair aims 10 ps above zero instead of 20 at both levels, with 15 ps more hold uncertainty on the memory clock pins in the flow's constraints, where sign-off reads less hold than the flow's estimate.
- The partition's chains run by clock branch: two on the free-running tree and two on the gated tree, each of these starting on the free-running flop nearest its scan input. Scan hops over 25 um get a buffer, and the floorplan check follows chains through buffers.
- The top's memory clock pins hang on buffers fed two tree levels above the nearest register leaf buffer, no longer at the leaf level, where the register files' write clocks came 53.7 ps after the registers that launch their inputs at FF. The top's hold buffers into memories fell from 594 to 114 (run records `top-memory-clock-1`, `signoff-6`).
- The top repairs hold only once its clock tree is built, no longer on ideal clocks at placement, and balances its tree on the partition's registers' mean clock latency, which the partition writes beside its views.
- Slew after global route is repaired to 10% below the limit in the partition, and the top's repairs from global routing on split every net at 32 loads.
- The top's ECO makes its last threshold swaps on a fresh copy of the routed database, and leaves registers out of them. It runs the global router once before its repairs, without which the resizer stopped with signal 11 on this release's database.
- The FF timing views of both levels are written from copies of the cell libraries whose input capacitance ranges end at their lower value, so that their clock-to-output arcs carry the early arrivals that hold needs; the installed `write_timing_model` fills each arc from the late analysis, which at FF read the partition's outputs 11 to 17 ps late (run record `signoff-4`). The SS and TT views keep the late arcs (integration notes, What the views rest on).
- The top's flow times the partitions on copies of their views with a 60 ps max_transition on every data input, since a view's input checks assume an ideal transition and a hold buffer at the pin slows with it (run record `signoff-4`).
- The flat timing check reads hold at SS and TT as well as at FF.
- The release 1.1 targets are goals in both sign-off configurations, and the targets check counts hold buffers. `make hold-classes` classes the hold buffers of a stage database by cause.
- CI runs the function checks first and alone, on every core, so that a loaded machine cannot turn a mutant proof into a survivor.

### Size

The requirements estimated about 22,000 placed cells per partition and 12,000 at the top, about 100,000 for the block. The partition holds every function of the plan in 7,424 logic cells (9,004 placed in releases 1.1 and 1.2 with 648 hold buffers; 12,407 in release 1.0 with 3,930), and the top places 25,376 in release 1.2 (27,014 in 1.0), so we correct the planned size to about 8,000 logic cells per partition and 22,000 at the top rather than pad the design. The top is larger than estimated because the drop counters keep an 8-bit low count for each of the 256 interfaces and a quarter of its synthesized cells are buffers (plan, Size). The limits' `cells` setting is a ceiling on the synthesized cells, which both levels meet.

### Closed

The specification, the protocol models, the RTL of both levels with its testbench and freeze (commit `266e2b0`), both levels through GDS from one clean run in each release, both signed off by `signoff run` with every own check passing, the hand-off views and integration notes, CI, and the project's own checks: scan shift through every chain, four-state reset, flat timing across the hierarchy, SLVT share, hold buffer counts, floorplan targets and the IR split. The top's clock tree is the project's own trunk with the tree builder below its taps (plan, Clock trees), and its last setup, hold and slew repairs are a scripted ECO stage on the routed database (`make eco-top`). Release 1.2 mends the drop counters' zeroing and meets every target of release 1.1.

### Open

- The partition's SS and TT timing views carry the late clock-to-output arcs, since the installed `write_timing_model` writes one table an arc, so hold read through them at a path leaving a partition is optimistic; only the FF views carry the early arcs. The top's sign-off reads hold at SS and TT on those views, and the own flat timing check reads those paths at every corner in its stead (integration notes, What the views rest on).
- The top's flow keeps the transition at the partitions' data pins within 60 ps through copies of their views; the hand-off views carry no such limit, and a parent other than this top must keep it too (integration notes, Known limits).
- The partition's hold slack at FF is +0.5 ps (flat timing's worst too) and the top's +7.9 ps; the partition's port register skew is 41.2 ps against the limit of 50.
- The top's 1,570 hold buffers lie 748 behind input ports, whose port budgets put the minimum input delay at 0 at the registers' mean clock, 602 on scan hops only and 64 in front of memories (run record `signoff-7`, `make hold-classes`); neither the input budgets nor the scan hops were changed in releases 1.1 and 1.2.
- The forced commit that a flood from one /8 at line rate can still cause (design review, S1). Setting `WAIT` to 0 avoids it at the cost of a stalled update stream for as long as the flood lasts (integration notes, Known limits).
- The top's setup slack at SS is +10.4 ps. The ECO stage routes every wire again (-17.1 ps routed in this run), and 19 threshold swaps close the rest, so a later change to the top may need more than one ECO round.
- The Liberty views of both levels carry no OCV on their input setup and hold checks: the installed `write_timing_model` writes no derate into a view, and a parent's derate does not reach its checks. Timed through the views with the 5% derate, the top's input checks read up to 41.7 ps of setup at SS and up to 32.8 ps of hold at FF better than flat timing, and the partition's 22.6 and 21.1 ps; the FF views add 3 to 13 ps of that at hold without any derate, from the early capacitances they are written from (integration notes, What the views rest on; `make view-margin`, run `signoff-7`). The chip must time the block's input paths flat or add these margins. The top's own sign-off reads the partitions through such views, and the own flat timing check reads those paths across both netlists in its stead.
- The forced slot is fixed by the commit's age, so when a gap or an unchecked request in the slot before it lets the last row be written, the next checked request is still forced: one unchecked request per commit and port as specified, though not needed (seen in a probe simulation, not in the bench). When that row is written in the very cycle in which the slot is chosen, the next transaction also starts a cycle sooner, so two forced requests of a port can be `WAIT` + 19 cycles apart (integration notes, Known limits).
- After the ECO, the flow and sign-off's extraction read 60.03 ps of transition at the partition pin `gen_port[0].u_lookup/scan_in[3]` against the flow's own limit of 60 ps for partition data pins (sign-off's limit is 320 ps).

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | plan (specification, floorplan, clocking), interface specification, integration notes, design review |
| `rtl/` | SystemVerilog of both levels, one module per file |
| `sim/` | behavioural models of the five SRAM macros |
| `tb/` | the self-checking top-level testbench |
| `model/` | Python reference model, its tests and vector generator, and the Murphi protocol models |
| `tests/cases/` | generated vectors and planted faults for the flow checks |
| `constraints/` | SDC of each level, by mode (`func`, `shift`) |
| `flow/` | make fragments, the Tcl flow library and each block's setup, floorplan, power, placement, clock and ECO scripts |
| `scripts/` | the project's own checks, the CI runner and the picture script |
| `signoff/` | sign-off configuration of each level and the locked limits |
| `runs/` | run records, the run table and the recorded sign-off figures |

## Use

The project needs the machine's `signoff` command (sign-off is only what `signoff run` passes), OpenROAD-flow-scripts with its asap7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, and `rumur` for the protocol models.

| command | what it does |
|---|---|
| `make test` | the CI test: model tests, bench, coverage and mutants on both levels, partition through placement with its checks, early sign-off of both levels |
| `make signoff` | every level from a clean checkout to GDS, the signoff command on each, then `make own-checks` |
| `make handoff` | gathers every hand-off view of both levels in `build/handoff/`, with an SDC for each mode |
| `make model` | Murphi models of the update protocol (outside CI) |
| `make place` | the partition through placement (`make place-top` for the top) |
| `make route-top`, `eco-top`, `final-top`, `views-top` | the top's clock tree and routing, its ECO on the routed database, GDS, and hand-off views |
| `make ci-place` | placement with the checks for unconstrained endpoints, unmatched constraints, illegal macros and open supplies |
| `make picture-top` | redraws the layout picture of the routed top |
| `make hold-classes` | hold buffers of a stage database by cause (`HOLD_ODB=`, default the routed top) |
| `make view-margin` | each level's Liberty input checks against flat timing with the 5% derate, by input group and corner |
| `make bench-if128` | the bench's `zeroing` test on a copy of the RTL with `IF_COUNT` 128 |

Stages run again only when the content of their inputs changes. `make signoff` takes about 2 h 7 min at the pinned thread counts (8 for the partition, 6 for the top), run `signoff-6`.

The test command is `make test`; `.ci/run` installs what it needs and calls it.
