lookup-route-1: first routing, stopped at seven markers
=====================================================

Inputs as committed in ``fdc0251`` with the tree of lookup-cts-1 (``make route``, 8 threads). Global routing ran in 2 min 40 s, with its repairs, and left no overflow (15.6% of M2 to M5 used)::

    Total          1229205        191743           15.60%             0 /  0 /  0
    [INFO RSZ-0032] Inserted 265 hold buffers.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Setup at SS was +0.8 ps after repair at global route, and eight hold ends stayed open at FF (worst -59.5 ps, a scan hop from an ungated register into a gated staging register).

Detailed routing fell from 3,723 markers to 7 in six iterations and then kept those seven through iteration 16, where the run was stopped after 20 minutes::

    violation type: Metal Spacing
        srcs: inst:g_level\[1\].g_address.u_level.u_bank_a.u_macro net:g_level\[1\].g_address.u_level.read_data_b\[0\]
        bbox = (17.7760, 45.9840) - (17.8000, 46.0320) on Layer M4

Each marker sits at one of the seven joints between stacked SRAMs. The lowest pin of the upper macro (``rd_out[0]``, 0.048 um above its edge) is reached on M4 0.048 um from the M4 obstruction of the macro below, and the technology asks 0.072 um between wide and minimum metal. No wiring can reach that pin, so the markers could not go away.

The floorplan now leaves one M4 pitch (0.048 um) between stacked macros. The column grows by 0.144 um and keeps 2.77 um of rows under it. Floorplan, placement and tree were run again (lookup-cts-2).
