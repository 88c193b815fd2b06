top-place-1: first placement of the top
=======================================

Inputs as committed in ``349a02a`` (``make report-top``, 4 threads, 9 min 20 s from clean), with the partition's views written from its placed database, so the partition clocks are ideal and the figures are estimates.

Outline 566.19 x 188.73 um (3.00:1), channels 10.29 um with no rows, south band 12.96 um, west column 67.6 um. ``check_power_grid`` passes on VDD and VSS and ``check_placement`` is clean.

==================  =========
figure              value
==================  =========
worst setup slack   -195.0 ps
TNS                 -648 ps
failing endpoints   9
worst hold (FF)     -11.4 ps, not yet repaired
placed cells        22,449
sequential cells    4,259
SLVT cells          67 (0.3%)
==================  =========

Every failing endpoint is a partition scan-chain port. The worst::

    scan_in[12] -> gen_port[3]/scan_in[0]   slack -195 ps
      500 ps input budget + about 450 ps of repeated wire over 480 um + 250 ps partition setup

    gen_port[3]/scan_out[0] -> scan_out[12]   slack -133 ps
      193 ps partition clock to output + 410 ps of wire, against 470 ps

These paths are timed in functional mode too, because the partition view keeps its setup arc on ``scan_in`` with ``scan_en`` low. Repair only resized cells, since the paths are wire-bound. The best functional path left +3.3 ps (drop event decode into a low-count register). The fix that follows is a scan flop on each partition chain end next to the west pins, inserted by the stitching script, which turns each crossing into a register-to-register path.
