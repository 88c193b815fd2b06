# Jesolo-URPF

Jesolo-URPF is the IPv4 unicast reverse-path forwarding checker of a 12.8 Tb/s line card. Four 800GbE ports each present one request per 1.0 GHz cycle, and the block answers each with a pass or drop verdict 15 cycles later, after walking a five-level trie of customer source prefixes and testing the ingress interface against the matched set's ECMP or feasible-path mask. Updates arrive as a stream and are applied whole, so no lookup ever sees a half-applied change. The block is one top, `urpf_top`, with four hardened lookup partitions, `urpf_lookup`, and 49 SRAM macros, built on ASAP7.

<img src="doc/layout_lookup.png" width="200" alt="placed lookup partition">

The lookup partition as placed (run `lookup-place-1`, drawn by `make picture`): level 1 and 2 bank pairs in the west column, levels 3 and 4 in the east column, the ECMP and feasible masks in the centre, level 0 above the south pins.

## Status

The partition `urpf_lookup` is **signed off**: a full `signoff run` on its routed GDS at commit `5d1e1e7` (run `lookup-route-4`) ends in SIGNOFF PASS. The top `urpf_top` is placed and closed at placement (run `top-place-2`, commit `fa04fb1`), but not yet routed, so the block as a whole is **not signed off**.

| target | specification | measured | source |
|---|---|---|---|
| lookups per cycle | 4.0 | 4.0 | bench `test=workload` |
| latency | at most 16 cycles | 15 | bench, every request |
| torn updates under load | none | none seen | bench `test=updates`, `test=commits` |
| partition setup at SS, 1.0 GHz | slack at least 0 | +36.4 ps | signoff, `lookup-route-4` |
| partition hold at FF | slack at least 0 | +11.1 ps | signoff, `lookup-route-4` |
| top setup at SS | slack at least 0 | +0.7 ps placed, ideal clocks | `top-place-2` |
| top hold at FF | slack at least 0 | 0.0 ps placed, repaired | `top-place-2` |
| SLVT share | at most 28% | partition 0.3%, top 0.1% | own check `targets` |
| partition start utilization | 52% | 52.10% | `lookup-place-1` |
| partition outline | 1.5:1 | 173.31 x 116.26 um die, 1.499:1 core | `lookup-route-4` |
| block outline | 3:1 | 566.19 x 188.73 um, 3.00:1 | `top-place-2` |
| channels | at most 12 um | 10.3 um | `check_floorplan_top.py` |
| routing layers | partition M5, top M7, M8 and M9 power | partition M2 to M5 | signoff `routing`, `lookup-route-4` |
| static IR drop | 1.0% partition, 2.0% top | partition 0.70% (estimate, typical SRAM views) | signoff `ir`, `lookup-route-4` |
| DRC, LVS | clean | partition clean | signoff, `lookup-route-4` |
| line and branch coverage | 90% | 100% and 100% (both levels' RTL) | signoff `coverage` |
| mutants caught | 85% all, 70% control | top 90% and 100%, partition 90% and 100% | signoff `mutants` |

Timing, power and IR figures that rest on the fakeram views are estimates, because those views are typical only.

Closed: the specification, the protocol models, the RTL of both levels with the testbench (eleven runs, all passing), the partition through GDS, hand-off views and sign-off, the top through placement, CI, and the project's own checks on the partition (scan shift, four-state reset, flat timing, targets).

Open: the top's clock tree, routing, GDS, views and full sign-off, flat timing and the scan shift on the routed top, and RTL freeze. The forced commit that a flood from one /8 can still cause is open too (design review, S1). The locked limits plan 44,000 cells for the partition and 24,000 for the top, twice the requirements' estimates of 22,000 and 12,000; the design places about 7,400 logic cells per partition (12,400 with hold buffers) and 23,000 at the top, and the plan's size section gives the reasons.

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
| `make ci-place` | placement with the checks for unconstrained endpoints, unmatched constraints, illegal macros and open supplies |
| `make signoff` | every level to GDS, the signoff command on each, then `make own-checks` |
| `make picture` | redraws the layout picture |

The test command is `make test`; `.ci/run` installs what it needs and calls it.
