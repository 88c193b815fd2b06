top-route-3: first routed top, GDS and sign-off
===============================================

``make route-top final-top views-top``, 6 threads, on the placement of top-route-2 (the floorplan with the memories on the 2.16 um grid). The clock tree stage now buffers long clock wires again after legalization (``repair_clock_nets``), which added 3 buffers on 3 nets.

==========================  ===========
stage                       run time
==========================  ===========
clock tree and repair       8 min 15 s
global route and repairs    10 min 6 s
detailed route              33 min 45 s
final report and GDS        2 min 35 s
views, three corners        about 2 min
==========================  ===========

Clock tree
----------

The register arrivals at SS, as the stage's own lines give them::

    [INFO FLW-0106] legalized tree: 4096 top clk registers, clock arrival 345.7 to 582.5 ps, mean 403.0 ps
    [INFO FLW-0106] long wires buffered: 4096 top clk registers, clock arrival 345.7 to 572.5 ps, mean 400.6 ps

Buffering the long wires again took 10 ps off the latest arrival and left the spread at 227 ps. The spread comes from branch buffers that the tree builder places over the partitions and legalization moves into the south band or the west column, up to about 90 um away: the worst launch path of the routed top passes three such wires of 42 to 55 ps each. An obstruction-aware tree was worse (top-cts-4).

Routing
-------

Global routing left no overflow (9.0% of M2 to M7 used), setup -2.4 ps at SS and hold +20.0 ps at FF with the estimated wires. Detailed routing ended with no violations after its sixth pass::

    [INFO DRT-0199]   Number of violations = 71.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 0.

Sign-off
--------

``signoff run signoff/urpf_top.toml`` on the GDS of this run, 13 minutes: SIGNOFF FAIL, 25 checks passed, among them drc, lvs, equiv, gatesim, crossings, routing, levels and the floorplan checks. It failed::

    fail setup/func/SS: -0.048138 ns (at least 0), gen_port[1].u_retime.drop_iif[1]$_DFF_P_/QN to u_control.g_counter[1].u_counter.low_count[95]$_DFF_P_/D; 678 of 9511 endpoints miss, by 9.564 ns in all
    fail hold/func/FF: -0.016675 ns (at least 0), u_queue.macro_write_data[30]$_DFF_P_/QN to u_queue.issued[10]$_SDFF_PN0_/SI; 136 of 9507 endpoints miss, by 0.8755 ns in all
    fail port_skew/func/SS/clk: 0.19695 ns (at most 0.05), gen_port[3].u_retime.partition_req_data[10]$_DFF_P_/CLK at 0.6089, mean 0.412; 159 of 473 port registers over
    fail slew/func/SS: 2 pins over; worst place5029/A 0.3546 ns (at most 0.32)
    fail slew/func/FF: 19 pins over; worst _28378_/A1 0.3429 ns (at most 0.32)
    fail port_buffers: 23 ports meet logic with no buffer or pad between: scan_out[0], scan_out[10], ...
    fail drop/VDD: 8.2393 % (at most 2), 57.7 mV at gen_port[3].u_lookup (506.256, 100.577)
    fail drop/VSS: 7.958 % (at most 2), 55.7 mV at gen_port[3].u_lookup (506.064, 100.568)

Diagnosis:

- Setup: the launch registers of the drop events (``u_retime.drop_iif``) sit on late leaves of the tree (611 ps), the drop counters' low counts on early ones (about 400 ps); the flow's own estimate at global route was 46 ps too optimistic. The flow's last repair saw -2.4 ps and did little.
- Hold: the update queue's scan paths at FF, where the flow's last repair, on estimated wires, left them inside the margin.
- Port skew: the same tree spread. The port registers of port 3 are clocked at up to 609 ps against a mean of 412 ps.
- Port buffers: the top's scan chains are stitched after the flow buffers its ports, and the top, unlike the partition, gave its scan outputs no buffer.
- IR drop: the analysis draws each partition's power as one current at the partition's centre, so the worst drop of 8.2% is at that point; the top's own worst cells are a drop-counter register file in the west column (6.4%) and standard cells at 3.5 to 4.6%. The top's grid does not meet 2.0% with the assumed bumps.

Hold, slew and the port buffers are for an ECO on the routed database, and setup too once the tree is mended. A first ECO session (setup repair on the extracted parasitics, then hold repair) was stopped after 132 iterations of its setup repair, with the worst slack at -18.2 ps and falling no further; it wrote no database, and its script is not part of the flow. The tree spread and the grid need a new clock tree and a new grid, from the clock tree stage and the floorplan.

The project's own checks on this run (``make own-checks``): scan shift passes on all 24 top chains and the 4 partition chains, the four-state reset passes, flat timing fails (setup -48.1 ps at SS, hold -24.3 ps at FF, the partitions' register means within 23 ps of the top's), and the targets fail on IR drop (top 8.24%, both levels 8.94%) while the SLVT shares (top 0.9%) and floorplan targets pass.
