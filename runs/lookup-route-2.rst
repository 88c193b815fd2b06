lookup-route-2: hold ends left open by the stock repair at global route
=====================================================================

Inputs as committed in ``fdc0251`` with the stacked macros one M4 pitch apart and the tree of that placement (lookup-cts-2: +10.5 ps setup at SS, +9.8 ps hold at FF, 3,702 hold buffers). Global routing again left no overflow (16.1% used) and setup at SS came back to +0.5 ps after repair. The stock hold repair stopped after 66 buffers::

    [INFO RSZ-0046] Found 446 endpoints with hold violations.
        final |       0 |      66 |            0 |    +0.4% | -27.308 | -65.287 | g_staging_mask[1].u_staging.g_chunk[5].chunk_data[10]$_DFF_P_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Seven hold ends stayed open at FF, all scan hops into the gated staging registers of the mask tables. ORFS calls its repair at this stage without a buffer budget, so the default of 20% of the instances applies, and the tree's 3,702 hold buffers already take more than that. The run was stopped in track assignment.

``route_repair.tcl`` now runs ``repair_timing -hold`` again after global routing, with 60% of room and the HB delay cells, inside an incremental global route (lookup-route-3).
