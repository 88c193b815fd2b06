lookup-route-3: first routed partition and its sign-off
=======================================================

Inputs as committed in ``fdc0251`` with the tree of lookup-cts-2 and the second hold repair after global routing (``make route final views``, 8 threads). Global routing took 2 min 31 s and left no overflow. The second repair closed the seven open ends with 14 buffers::

    [INFO RSZ-0046] Found 14 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 14 hold buffers.
    [INFO FLW-0090] 5_1_grt: slow setup_wns_ps 0.5 setup_tns_ps 0.0 hold_wns_ps 24.5

Detailed routing took 15 min 26 s and ended with no marker after iteration 7 (3,555, 717, 29, 5, 4, then 0). No antenna violation was found. Fill, the final report and the GDS took 1 min 42 s, the views 1 min 7 s.

``signoff run signoff/urpf_lookup.toml --out build/signoff_lookup_full`` took 3 min 7 s::

    FAIL  structure    fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": req_data[62], req_data[63]
    FAIL  electrical   fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
    FAIL  slack        fail hold/func/FF: -0.001819 ns (at least 0), g_staging_bank[8].u_staging.g_chunk[0].chunk_data[4]$_DFF_P_/QN to g_level[4].g_address.u_level.u_bank_b.u_macro/wd_in[4]; 1 of 5375 endpoints miss
    FAIL  clocks       fail slew/func/TT: 200.22 ps (at most 60), g_level[3].g_address.u_level.slot_select[0]$_DFF_P_/CLK; 6 of 2090 pins over
    ERROR record       error run: runs/signoff.csv has no row for urpf_lookup
    SIGNOFF FAIL urpf_lookup (not signed off): 23 passed; failed: structure, slack, clocks, electrical, record

=============================  ===========  ===========
figure                         flow (GRT)   sign-off
=============================  ===========  ===========
setup, func, SS                +0.5 ps      +23.7 ps
hold, func, FF                 +10.0 ps     -1.8 ps
hold, func, SS                 +24.5 ps     +19.3 ps
port register skew, SS         --           34.5 ps (limit 50)
router markers                 0            0
cell area                      1,803 um2
=============================  ===========  ===========

Causes and fixes, applied in lookup-cts-3:

- The six clock pins over the slew limit share a leaf net with three SRAM clock pins, joined there 24 to 71 um away. Each SRAM now gets a leaf buffer of its own beside its pin, fed from the net that feeds the nearest register leaf buffer.
- The scan outputs are joined to the chain ends after the flow buffers its ports. The tree stage now puts a buffer on each ``scan_out`` port.
- The one hold miss is 12 ps below the flow's estimate on an SRAM write input. The hold margin goes from 10 to 20 ps, which also leaves the 4 to 6 ps that flat timing takes from a partition.
- Bits 63:62 of the request word are reserved and ignored by the interface specification (Requests and verdicts), so they are listed under ``[[allow]]``.
- ``record`` needs a run with ``--record``; that waits for a run without other failures.
