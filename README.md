# Jesolo-URPF

Jesolo-URPF is the IPv4 unicast reverse-path forwarding checker of a 12.8 Tb/s line card. Four 800GbE ports each present one request per 1.0 GHz cycle, and the block answers each with a pass or drop verdict 15 cycles later, after walking a five-level trie of customer source prefixes and testing the ingress interface against the matched set's ECMP or feasible-path mask. Updates arrive as a stream and are applied whole, so no lookup ever sees a half-applied change. The block is one top, `urpf_top`, with four hardened lookup partitions, `urpf_lookup`, and 49 SRAM macros, built on ASAP7.

<img src="doc/layout_lookup.png" width="200" alt="placed lookup partition">

The lookup partition as placed (run `lookup-place-1`, drawn by `make picture`): level 1 and 2 bank pairs in the west column, levels 3 and 4 in the east column, the ECMP and feasible masks in the centre, level 0 above the south pins.

## Status

The figures below come from commit `ef6ba77` and the runs named. The design is **not signed off**: neither level has been routed yet, so no full `signoff run` exists.

| target | specification | measured | source |
|---|---|---|---|
| lookups per cycle | 4.0 | 4.0 | bench `test=workload` |
| latency | at most 16 cycles | 15 | bench, every request |
| torn updates under load | none | none seen | bench `test=updates` |
| core clock, setup at SS | 1.0 GHz | partition +103 ps placed; top -195 ps placed | `lookup-place-1`, `top-place-1` |
| hold at FF | met | not yet measured after routing | |
| SLVT share | at most 28% | partition 0%, top 0.3% | placement |
| partition start utilization | 52% | 52.10% | `lookup-place-1` |
| partition outline | 1.5:1 | 170.91 x 114.05 um, 1.499:1 | `lookup-place-1` |
| block outline | 3:1 | 566.19 x 188.73 um, 3.00:1 | `top-place-1` |
| channels | at most 12 um | 10.29 um | `top-place-1` |
| routing layers | partition M5, top M7, M8 and M9 power | set in the flow; not routed yet | |
| static IR drop | 3% (1.0% partition, 2.0% top) | not measured yet | |
| line and branch coverage | 90% | top 100% and 99.6%, partition 100% and 100% | `signoff --only coverage` |
| mutants caught | 85% all, 70% control | top 86.7% and 100%, partition 90% and 100% | `signoff --only mutants` |

Closed: the specification, the protocol models, the RTL of both levels with the testbench (nine runs, all passing), the partition placed on its designed floorplan within the timing target, CI through the partition's placement and the early sign-off of the partition.

Open: the top's partition scan-chain ports (-195 ps at placement), the clock trees, routing, GDS, hand-off views and the full sign-off at both levels, and the forced commit that a flood from one /8 can still cause (see the design review, S1). The locked limits plan 44,000 cells for the partition and 24,000 for the top, twice the requirements' estimates of 22,000 and 12,000. The design measures about 8,000 and 22,000, and the plan's size section gives the reasons.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | plan (specification, floorplan, clocking), interface specification, design review |
| `rtl/` | SystemVerilog of both levels, one module per file |
| `sim/` | behavioural models of the five SRAM macros |
| `tb/` | the self-checking top-level testbench; `tb/unit/` has unit benches |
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
| `make picture` | redraws the layout picture |

The test command is `make test`; `.ci/run` installs what it needs and calls it.
