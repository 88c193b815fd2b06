# Jesolo-URPF

Jesolo-URPF is the IPv4 unicast reverse-path forwarding checker of a 12.8 Tb/s line card. Four 800GbE ports each present one request per 1.0 GHz cycle, and the block answers each with a pass or drop verdict 15 cycles later, after walking a five-level trie of customer source prefixes and testing the ingress interface against the matched set's ECMP or feasible-path mask. Updates arrive as a stream and are applied whole, so no lookup ever sees a half-applied change. The block is one top, `urpf_top`, with four hardened lookup partitions, `urpf_lookup`, and 49 SRAM macros, built on ASAP7.

<img src="doc/layout_lookup.png" width="200" alt="placed lookup partition">

The lookup partition as placed (run `lookup-place-1`, drawn by `make picture`): level 1 and 2 bank pairs in the west column, levels 3 and 4 in the east column, the ECMP and feasible masks in the centre, level 0 above the south pins.

<img src="doc/layout_top.png" width="700" alt="routed top">

The routed top (run `top-route-3`, drawn by `make picture-top`, supply straps left out): the four partitions as their abstracts in port order, the drop counter register files and the upright update queue in the west column, the port retiming registers in the south band.

## Status

The partition `urpf_lookup` is **signed off**: a full `signoff run` on its routed GDS at commit `5d1e1e7` (run `lookup-route-4`) ends in SIGNOFF PASS. The top `urpf_top` is routed to GDS with its hand-off views (run `top-route-3`, flow of commit `702c2a9`), and a full `signoff run --record` on it, made before its misses were listed, ends in **SIGNOFF FAIL**: 25 checks pass, among them DRC, LVS, equivalence, gate-level simulation, crossings, routing and levels, and setup, hold, port skew, slew, port buffers and IR drop miss. Each miss now stands in `signoff/pending`, and a second full run with the list in place ends in **SIGNOFF OPEN** (26 passed, record included; open: ir, slack, clocks, electrical). Only SIGNOFF PASS is signed off. The block as a whole is **not signed off**. The RTL is frozen at commit `266e2b0` (plan, RTL freeze).

Hand-off views built by make: for each level its GDS (the top's with the four partitions merged), LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC, under `build/urpf_lookup/views/` (`make views`, run `lookup-route-4`) and `build/urpf_top/views/` (`make views-top`, run `top-route-3`). The top's views come from a layout that is not signed off.

| target | specification | measured | source |
|---|---|---|---|
| lookups per cycle | 4.0 | 4.0 | bench `test=workload` |
| latency | at most 16 cycles | 15 | bench, every request |
| torn updates under load | none | none seen | bench `test=updates`, `test=commits` |
| partition setup at SS, 1.0 GHz | slack at least 0 | +36.4 ps | signoff, `lookup-route-4` |
| partition hold at FF | slack at least 0 | +11.1 ps | signoff, `lookup-route-4` |
| top setup at SS | slack at least 0 | **-48.1 ps**, 678 endpoints | signoff, `top-route-3` |
| top hold at FF | slack at least 0 | **-16.7 ps**, 136 endpoints | signoff, `top-route-3` |
| flat timing across the hierarchy | slack at least 0 | **setup -48.1 ps, hold -24.3 ps** | own check `flat_timing`, `top-route-3` |
| port register skew, top | at most 50 ps | **197 ps** at SS | signoff `clocks`, `top-route-3` |
| slew | at most 0.32 ns | partition met; **top 0.355 ns** (21 pins) | signoff `electrical` |
| SLVT share | at most 28% | partition 0.3%, top 0.9% | own check `targets` |
| partition start utilization | 52% | 52.10% | `lookup-place-1` |
| partition outline | 1.5:1 | 116.26 x 173.31 um die, 1.499:1 core | `lookup-route-4` |
| block outline | 3:1 | 565.38 x 188.46 um, 3.00:1 | `top-route-3` |
| channels | at most 12 um | 10.32 um | own check `targets`, `top-route-3` |
| routing layers | partition M5, top M7, M8 and M9 power | partition M2 to M5, top M2 to M7 | signoff `routing` |
| static IR drop | 1.0% partition, 2.0% top | partition 0.70%; **top 8.24%** | signoff `ir`, `lookup-route-4`, `top-route-3` |
| DRC, LVS | clean | clean at both levels | signoff, `lookup-route-4`, `top-route-3` |
| scan shift through every chain | every bit | 4 partition chains, 24 top chains, 0 wrong | own check `scan_shift`, `top-route-3` |
| control outputs after reset | never unknown | none unknown | own check `reset_x` (Icarus) |
| line and branch coverage | 90% | 100% and 100% (both levels' RTL) | signoff `coverage` |
| mutants caught | 85% all, 70% control | top 90% and 100%, partition 90% and 100% | signoff `mutants` |

Timing, power and IR figures that rest on the fakeram views are estimates, because those views are typical only. The top's IR drop is analysed against an assumed bump array (plan, Power).

Closed: the specification, the protocol models, the RTL of both levels with the testbench (eleven runs, all passing) and its freeze, the partition through GDS, hand-off views and sign-off, the top through routing, GDS and hand-off views with DRC and LVS clean, CI, and the project's own checks that pass on both levels (scan shift, four-state reset, SLVT share, floorplan targets).

Open, each with its figure in `signoff/pending` and the run records `top-route-3` and `top-cts-4`:

- The top's clock tree spreads its registers over 346 to 611 ps at SS, because legalization moves branch buffers off the partitions by up to 90 um. This causes the port skew miss (197 ps against 50 ps) and the setup miss on the drop counters (-48.1 ps), and needs a tree built for the south band and the west column.
- Hold at FF (-16.7 ps; -24.3 ps in flat timing), 21 slews over 0.32 ns and the unbuffered scan outputs, to be mended by a scripted ECO on the routed database. A first ECO script was begun and stopped during its setup repair, and is not part of the flow.
- The top's IR drop (8.24% against 2.0%): each partition's power is drawn at one point of the top's grid, and the top's own cells drop 3.5 to 6.4% with the assumed bumps.
- The forced commit that a flood from one /8 can still cause (design review, S1).
- The locked limits plan 44,000 cells for the partition and 24,000 for the top, twice the requirements' estimates of 22,000 and 12,000; the design places about 7,400 logic cells per partition (12,400 with hold buffers) and 28,000 at the top, and the plan's size section gives the reasons.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | plan (specification, floorplan, clocking), interface specification, design review |
| `rtl/` | SystemVerilog of both levels, one module per file |
| `sim/` | behavioural models of the five SRAM macros |
| `tb/` | the self-checking top-level testbench |
| `model/` | Python reference model, its tests and vector generator, and the Murphi protocol models |
| `tests/cases/` | generated vectors and planted faults for the flow checks |
| `constraints/` | SDC of each level, by mode (`func`, `shift`) |
| `flow/` | make fragments, the Tcl flow library and each block's setup, floorplan, power, placement and clock scripts |
| `signoff/` | sign-off configuration of each level and the locked limits |
| `runs/` | run records |

## Use

The project needs the machine's `signoff` command (sign-off is only what `signoff run` passes), OpenROAD-flow-scripts with its asap7 platform, Yosys with `read_slang`, Verilator, KLayout, and `rumur` for the protocol models.

| command | what it does |
|---|---|
| `make test` | the CI test: model tests, bench, coverage and mutants on both levels, partition through placement with its checks, early sign-off of both levels |
| `make model` | Murphi models of the update protocol (outside CI) |
| `make place` | the partition through placement (`make place-top` for the top) |
| `make route-top`, `final-top`, `views-top` | the top's clock tree and routing, GDS, and hand-off views |
| `make ci-place` | placement with the checks for unconstrained endpoints, unmatched constraints, illegal macros and open supplies |
| `make signoff` | every level to GDS, the signoff command on each, then `make own-checks` |
| `make picture`, `make picture-top` | redraw the layout pictures |

The test command is `make test`; `.ci/run` installs what it needs and calls it.
