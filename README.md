# Jesolo-URPF

Jesolo-URPF is the IPv4 unicast reverse-path forwarding checker of a 12.8 Tb/s line card. Four 800GbE ports each present one request per 1.0 GHz cycle, and the block answers each with a pass or drop verdict 15 cycles later, after walking a five-level trie of customer source prefixes and testing the ingress interface against the matched set's ECMP or feasible-path mask. Updates arrive as a stream and are applied whole, so no lookup ever sees a half-applied change. The block is one top, `urpf_top`, with four hardened lookup partitions, `urpf_lookup`, and 49 SRAM macros, built on ASAP7.

<img src="doc/layout_top.png" width="700" alt="routed top">

The routed top (run `top-route-4`, drawn by `make picture-top` without the supply straps): the four partitions in port order (blue), the drop counter register files and the upright update queue (orange) with their logic in the west column, and the port retiming registers in the south band.

## Status

Both levels are **signed off**. The partition `urpf_lookup` passes a full `signoff run` on its routed GDS at commit `5d1e1e7` (run `lookup-route-4`): SIGNOFF PASS. The top `urpf_top`, with its four partitions merged, passes a full `signoff run --record` on the GDS of run `top-route-4` (flow of commit `0674f0a`, from the floorplan to GDS with its ECO stage): SIGNOFF PASS, 29 checks passed, among them setup and hold in both modes at every corner, port skew, slew, IR drop, DRC, LVS, equivalence and gate-level simulation. The RTL is frozen at commit `266e2b0` (plan, RTL freeze). The signoff list `signoff/pending` lists only the two planned cell counts of the locked limits.

Hand-off views built by make: for each level its GDS (the top's with the four partitions merged), LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC, under `build/urpf_lookup/views/` (`make views`, run `lookup-route-4`) and `build/urpf_top/views/` (`make views-top`, run `top-route-4`).

| target | specification | measured | source |
|---|---|---|---|
| lookups per cycle | 4.0 | 4.0 | bench `test=workload` |
| latency | at most 16 cycles | 15 | bench, every request |
| torn updates under load | none | none seen | bench `test=updates`, `test=commits` |
| partition setup at SS, 1.0 GHz | slack at least 0 | +36.4 ps | signoff, `lookup-route-4` |
| partition hold at FF | slack at least 0 | +11.1 ps | signoff, `lookup-route-4` |
| top setup at SS, 1.0 GHz | slack at least 0 | +7.0 ps | signoff, `top-route-4` |
| top hold at FF | slack at least 0 | +13.0 ps | signoff, `top-route-4` |
| flat timing across the hierarchy | slack at least 0 | setup +1.6 ps at SS, hold +12.3 ps at FF; partitions within 10.5 ps of the top's mean clock arrival | own check `flat_timing`, `top-route-4` |
| port register skew, top | at most 50 ps | 27.0 ps at SS | signoff `clocks`, `top-route-4` |
| slew | at most 0.32 ns | met at both levels | signoff `electrical` |
| SLVT share | at most 28% | partition 0.3%, top 0.9% | own check `targets` |
| partition start utilization | 52% | 52.10% | `lookup-place-1` |
| partition outline | 1.5:1 | 116.26 x 173.31 um die, 1.499:1 core | `lookup-route-4` |
| block outline | 3:1 | 565.38 x 188.46 um, 3.00:1 | `top-route-4` |
| channels | at most 12 um | 10.32 um | own check `targets`, `top-route-4` |
| routing layers | partition M5, top M7, M8 and M9 power | partition M2 to M5, top M2 to M7 | signoff `routing` |
| static IR drop | 1.0% partition, 2.0% top | partition 0.70%, top 1.86% (13.0 mV) | signoff `ir`, `lookup-route-4`, `top-route-4` |
| DRC, LVS | clean | clean at both levels | signoff, `lookup-route-4`, `top-route-4` |
| scan shift through every chain | every bit | 4 partition chains, 24 top chains, 0 wrong | own check `scan_shift`, `top-route-4` |
| control outputs after reset | never unknown | none unknown | own check `reset_x` (Icarus) |
| line and branch coverage | 90% | 100% and 100% (both levels' RTL) | signoff `coverage` |
| mutants caught | 85% all, 70% control | top 90% and 100%, partition 90% and 100% | signoff `mutants` |

Timing, power and IR figures that rest on the fakeram views are estimates, because those views are typical only. The top's IR drop is analysed against an assumed bump array (plan, Power), and the sign-off analysis draws each partition's whole current at the middle of its supply pins, where the top places an M6 strap pair. The top's figures come from run `top-route-4` on the flow of commit `0674f0a`.

Closed: the specification, the protocol models, the RTL of both levels with the testbench (eleven runs, all passing) and its freeze, both levels through GDS, hand-off views and sign-off, CI, and the project's own checks (scan shift, four-state reset, flat timing, SLVT share, floorplan targets and the IR split, all passing on `top-route-4`).

The top's clock tree is the project's own trunk with the tree builder below its taps (plan, Clock trees, and run `top-cts-5`), and the last setup, hold and slew repairs are a scripted ECO stage on the routed database (`make eco-top`, run `top-route-4`).

Open:

- The forced commit that a flood from one /8 can still cause (design review, S1).
- The locked limits plan 44,000 cells for the partition and 24,000 for the top, twice the requirements' estimates of 22,000 and 12,000; the design places about 7,400 logic cells per partition (12,400 with hold buffers) and 27,000 at the top, and the plan's size section gives the reasons. Both stand in `signoff/pending`.
- The top's setup slack at SS is +7.0 ps. The ECO stage routes every wire again, which moved setup by 18 ps in run `top-route-4`, and the threshold swaps that follow it close the rest, so a later change to the top may need more than one ECO round.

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
| `make route-top`, `eco-top`, `final-top`, `views-top` | the top's clock tree and routing, its ECO on the routed database, GDS, and hand-off views |
| `make ci-place` | placement with the checks for unconstrained endpoints, unmatched constraints, illegal macros and open supplies |
| `make signoff` | every level to GDS, the signoff command on each, then `make own-checks` |
| `make picture-top` | redraws the layout picture of the routed top |
| `make handoff` | gathers every hand-off view of both levels in `build/handoff/`, with an SDC for each mode |

The test command is `make test`; `.ci/run` installs what it needs and calls it.
