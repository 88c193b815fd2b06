lookup-place-1: first placement of the partition
================================================

Inputs as committed in ``bc9e5a9`` (``make place``, 8 threads, 5 min 56 s from clean including the checks). The outline was derived from this run's synthesis: 1,073 um2 of cells and 9,081 um2 of macros at 52.10% give a core of 114.05 x 170.91 um.

The first floorplan of this run failed ``check_power_grid`` (PSM-0069): VDD fell into three pieces, because each macro column filled the full height and its M5 straps met the rest of the grid only at the north edge. The stacked banks now abut, and rows are left under each column so that their rails join the column straps. ``floorplan.tcl`` stops (FLW-33) if less than 2.5 um of rows would remain. ``check_floorplan.py`` failed an earlier database of this run, with three macros 0.04 um past the core's north edge, and passes on the current floorplan.

Result at the slow corner, ideal clocks, with scan flops, clock gates, 5% derates, 10% on the macros and 30 ps uncertainty:

==================  =========
figure              value
==================  =========
worst setup slack   +103.2 ps
TNS                 0
placed cells        8,054
flip-flops          2,090
SLVT cells          0
utilization         52.9% after the scan swap
==================  =========

The worst path runs from the feasible mask macro (239.8 ps clock to output) through the 256-to-1 select into the verdict register::

    u_mask.u_feasible.u_macro/rd_out[242] (fakeram7_64x256)   239.80
    _07935_/Y (AO22x1_ASAP7_75t_R)                             316.53
    ... OR4, OR4, AO22, OR4, OA31, BUFx2, NAND2, OA211 ...
    vrd_data[22]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)                838.32
    data required time 941.47, slack 103.15 (MET)

No RTL change was needed. A trial clock tree on this database gave +39.4 ps setup and +9.8 ps hold with 2,286 hold buffers and 195 ps of skew, on placement parasitics; that tree is redone with the SRAM clock pins on the register tree.
