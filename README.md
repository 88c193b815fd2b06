# Jesolo-URPF

Jesolo-URPF is the IPv4 unicast reverse-path forwarding checker of a 12.8 Tb/s line card. Four 800GbE ports each present one request per 1.0 GHz cycle, and the block answers each with a pass or drop verdict 15 cycles later, after walking a five-level trie of customer source prefixes and testing the ingress interface against the matched set's ECMP or feasible-path mask. Updates arrive as a stream and are applied whole, so no lookup ever sees a half-applied change. The block is one top, `urpf_top`, with four hardened lookup partitions, `urpf_lookup`, and 49 SRAM macros, built on ASAP7.

<img src="doc/layout_top.png" width="700" alt="routed top">

The routed top of run `signoff-1`, drawn by `make picture-top` without the supply straps: the four partitions in port order (blue), the drop counter register files and the upright update queue (orange) with their logic in the west column, and the port retiming registers in the south band.

## Status

**Release 1.0, at commit `a229a66`, is the signed-off release: both levels pass.** One `make signoff` on a clean checkout of `a229a66` (run `signoff-1`, 2 h 32 min) built the partition and the top from RTL to GDS, the top's ECO stage included, and gave SIGNOFF PASS at `urpf_lookup` (29 checks) and at `urpf_top` (30 checks), with every own check passing. Every figure in the next table comes from that run. The flow on `main` has moved on to release 1.1 (below), which is not yet signed off, so release 1.0 is built from `a229a66`.

The hand-off views of both levels (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, and an SDC for each mode) are gathered by `make handoff` after `make signoff`. The integration notes list them with what each was built from and which step read it, together with the chip team's checklist and the known limits.

| target | specification | measured in `signoff-1` | source |
|---|---|---|---|
| lookups per cycle | 4.0 | 4.0 | bench `test=workload` |
| latency | at most 16 cycles | 15 | bench, every request |
| torn updates under load | none | none seen | bench `test=updates`, `test=commits` |
| partition setup at SS, 1.0 GHz | slack at least 0 | +36.4 ps | signoff `slack` |
| partition hold at FF | slack at least 0 | +11.1 ps | signoff `slack` |
| top setup at SS, 1.0 GHz | slack at least 0 | +7.0 ps | signoff `slack` |
| top hold at FF | slack at least 0 | +13.0 ps | signoff `slack` |
| flat timing across the hierarchy | slack at least 0 | setup +1.6 ps at SS, hold +12.3 ps at FF; partitions within 10.5 ps of the top's mean clock arrival | own check `flat_timing` |
| port register skew | at most 50 ps | partition 30.2 ps, top 27.0 ps at SS | signoff `clocks` |
| slew | at most 0.32 ns | met at both levels | signoff `electrical` |
| SLVT share | at most 28% | partition 0.3%, top 0.9% | own check `targets` |
| partition start utilization | 52% | 52.10% (run `lookup-place-1`) | placement report |
| partition outline | 1.5:1, 20,100 to 20,200 um2 | 116.26 x 173.31 um, 20,148 um2, 1.499:1 core | signoff `goals` |
| block outline | 3:1, 106,400 to 106,700 um2 | 565.38 x 188.46 um, 106,552 um2, 3.00:1 | signoff `goals` |
| channels | at most 12 um | 10.32 um | own check `targets` |
| routing layers | partition M5, top M7, M8 and M9 power | partition M2 to M5, top M2 to M7 | signoff `routing` |
| static IR drop | 1.0% partition, 2.0% top, 3% in all | partition 0.70%, top 1.86% (13.0 mV), 2.55% in all | signoff `ir`, own check `targets` |
| DRC, LVS | clean | clean at both levels | signoff `drc`, `lvs` |
| scan shift through every chain | every bit | 4 partition chains and 24 block chains, 0 wrong | own check `scan_shift` |
| control outputs after reset | never unknown | none unknown | own check `reset_x` (Icarus) |
| line and branch coverage | 90% | 100% and 100% at both levels | signoff `coverage` |
| mutants caught | 85% all, 70% control | 90% and 100% at both levels | signoff `mutants` |
| power at TT, bench workload | reported, no limit | partition 52.1 mW, top 255.2 mW (240.2 in macros) | signoff `power` |

Timing, power and IR figures that rest on the fakeram views are estimates, because those views are typical only, and the kit's memories have no layout, so both GDS files hold them as empty cells. The top's IR drop is analysed against an assumed bump array (plan, Power), and the sign-off analysis draws each partition's whole current at the middle of its supply pins, where the top places an M6 strap pair.

### Size

The requirements estimated about 22,000 placed cells per partition and 12,000 at the top, about 100,000 for the block. The partition holds every function of the plan in 7,424 logic cells (12,407 placed in release 1.0, of which 3,930 are hold buffers, and 9,621 with 1,121 hold buffers in the release 1.1 run), and the top places 27,014, so we correct the planned size to about 8,000 logic cells per partition and 22,000 at the top rather than pad the design. The top is larger than estimated because the drop counters keep an 8-bit low count for each of the 256 interfaces and a quarter of its synthesized cells are buffers (plan, Size). The limits' `cells` setting is a ceiling on the synthesized cells, which both levels meet.

### Closed

The specification, the protocol models, the RTL of both levels with its testbench and freeze (commit `266e2b0`), both levels through GDS with sign-off from one clean run, the hand-off views and integration notes, CI, and the project's own checks: scan shift through every chain, four-state reset, flat timing across the hierarchy, SLVT share, floorplan targets and the IR split. The top's clock tree is the project's own trunk with the tree builder below its taps (plan, Clock trees), and its last setup, hold and slew repairs are a scripted ECO stage on the routed database (`make eco-top`).

### Release 1.1, not yet signed off

Release 1.1 takes the hold buffers out at their cause, and its flow is on `main` from commit `c82653e` on. Changes since 1.0:

- The partition's SRAM clocks hang on the root net of the clock gates' tree, one buffer below the port, through a buffer half way along a path clear of the macro columns, so that most SRAMs are clocked ahead of the registers that launch their write data.
- Hold repair aims 10 ps above zero instead of 20 at both levels, with 15 ps more hold uncertainty on the memory clock pins in the flow's constraints, where sign-off reads less hold than the flow's estimate.
- The partition's chains run by clock branch: two on the free-running tree and two on the gated tree, each of these starting on the free-running flop nearest its scan input. Scan hops over 25 um get a buffer, and the floorplan check follows chains through buffers.
- The top repairs hold only once its clock tree is built, no longer on ideal clocks at placement. Its chains keep 1.0's order.
- Slew after global route is repaired to 10% below the limit in the partition.
- The release 1.1 targets are goals in both sign-off configurations, and the targets check counts hold buffers.
- CI runs the function checks first and alone, on every core, so that a loaded machine cannot turn a mutant proof into a survivor.

One `make signoff` on a clean checkout of `c82653e` (run record `release11-run-1`) gave SIGNOFF OPEN at `urpf_lookup`, with every check passed but the `placed_cells` goal and the `record` check, both listed in `signoff/pending`. The top then stopped in its ECO stage, after the ECO's route, when the threshold-swap repair ended with EST-0104 (inconsistent parasitics state), so the top, the own checks and the hand-off views of 1.1 are not built. Commit `0c8fd56` moves that repair into the ECO's apply step, a session of its own, where it ran on the stopped run's database. Finished by hand from there, which is not a release run, the top failed sign-off with 73 nets open at M1 pins after the swaps, hold -0.6 ps at FF on one scan hop and 22 `scan_en` pins over the slew limit, while its placed cells (25,370), cell area (3,898.2 um2) and setup (+16.3 ps) met their release 1.1 goals. The variants behind the changes are in run record `hold-variants-1`, and both runs in `release11-run-1`.

| figure | target | 1.0 (`signoff-1`) | 1.1 (`release11-run-1`) |
|---|---|---|---|
| partition hold buffers | release 1.1: at most 800 | 3,930 | 1,121 (open) |
| partition placed cells | release 1.1: at most 9,500 | 12,407 | 9,621 (open) |
| partition cell area | release 1.1: at most 1,500 um2 | 1,783.6 um2 | 1,488.0 um2 |
| partition power at TT | release 1.1: below 52.1 mW | 52.1 mW | 52.0 mW |
| partition setup at SS | release 1.1: at least +30 ps | +36.4 ps | +41.3 ps |
| partition hold at FF | at least 0 | +11.1 ps | +0.2 ps |
| partition IR drop, port skew | 1.0%, 50 ps | 0.70%, 30.2 ps | 0.62%, 37.7 ps |
| top hold buffers | fewer than 1.0 | 3,650 | 1,983 after the ECO's route |
| top cells | release 1.1: at most 27,014 | 27,014 | 25,379 after the ECO's route (flow count) |
| top setup at SS | release 1.1: at least +7.0 ps | +7.0 ps | -9.1 ps after the ECO's route, before threshold swaps; +16.3 ps at sign-off after swaps by hand |

The 1.1 top figures are the flow's own, not sign-off's. The 1.0 top's stages hold 3,650 hold buffers (451 at placement, 2,996 at the tree stage, 203 after global route), counted by instance name: the resizer's own count starts again from zero whenever it undoes a buffer, and its logs add up to about 620.

### Open

- Release 1.1: the top has no 1.1 sign-off. Its ECO stage stopped in its threshold-swap repair (EST-0104), which `0c8fd56` moves to a session of its own, not yet run through `make`. The by-hand completion leaves 73 open nets after the swaps, one hold miss of 0.6 ps and 22 slew misses on the `scan_en` tree, each with its cause not yet found. The partition misses two release 1.1 targets, at most 800 hold buffers (1,121) and at most 9,500 placed cells (9,621): most of the remaining hold buffers serve the inputs of the east-column and feasible-mask SRAMs, whose clock paths from the gated tree's root are 78 to 146 um long (`hold-variants-1`). Its hold slack at FF is +0.2 ps, on the wide `table_data` fan-out into the feasible-mask staging registers, whose gated branch net is routed round the mask column.
- The forced commit that a flood from one /8 at line rate can still cause (design review, S1). Setting `WAIT` to 0 avoids it at the cost of a stalled update stream for as long as the flood lasts (integration notes, Known limits).
- Release 1.0's top setup slack at SS is +7.0 ps. The ECO stage routes every wire again, which moves setup by about 18 ps, and threshold swaps close the rest, so a later change to the top may need more than one ECO round.
- `signoff/pending` lists the `record` check of both levels as open: release 1.1 moves the recorded figures by design, and `runs/signoff.csv` still holds release 1.0's.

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

Stages run again only when the content of their inputs changes. `make signoff` takes about 2 h 32 min at the pinned thread counts (8 for the partition, 6 for the top).

The test command is `make test`; `.ci/run` installs what it needs and calls it.
