top-place-3: placement on the partition's final views
=====================================================

``make place-top report-top``, 6 threads, on the routed partition's hand-off views (``urpf_lookup.lef``, ``urpf_lookup_SS.lib`` and ``urpf_lookup_FF.lib``), which the flow now copies into ``build/urpf_top/partition``. Before this run the top read views that its own flow wrote from a copy of the partition's ``4_cts.odb``. The RTL, the floorplan and the placement scripts are as in top-place-2.

The outline is unchanged (565.38 x 188.46 um, channels 10.32 um), since the routed partition keeps its 116.257 x 173.306 um abstract.

=========================  ============  ============
figure                     top-place-2   top-place-3
=========================  ============  ============
worst setup slack (SS)     +0.7 ps       +23.6 ps
TNS (SS)                   0             0
worst hold slack (FF)      -0.0 ps       -0.0 ps
placed cells               23,039        23,044
flip-flops                 4,291         4,291
SLVT cells                 12            11
=========================  ============  ============

Run times: synthesis about 1 min, floorplan 1 min 26 s, placement 5 min 1 s (global placement 2 min 37 s).

The clocks are ideal at this stage, and both runs time the partition by its Liberty view, so the figures leave out paths inside the partition. Placement repair inserted 403 hold buffers at FF, and the worst hold path rounds to -0.0 ps after legalization, as in top-place-2. The floorplan check and the early sign-off run were not repeated on this database.
