vd_tile: scan flops and chains
==============================

The floorplan stage now swaps every DFFHQN for the SDFH of the same drive (1,453
flops) before the core is sized, so the 60% includes the scan flops, and stitches
four chains on clk_core in name order. The placement stage stitches them again by
location after global placement. The stitching procedures are flow/lib/scan.tcl.

Results
-------

===========================  ==============  ===================
Figure                       record 2        with scan
===========================  ==============  ===================
area used to size the core   2,630 um2       2,739 um2
core                         75.01 x 58.59   76.46 x 59.94 um
die                          77.17 x 60.75   78.62 x 62.10 um
placed cells, area           21,530, 2,622   21,770, 2,751 um2
utilization (flat, tool)     60%             60.0%, 60.0%
WNS                          -23.5 ps        -30.6 ps
TNS                          -1,359 ps       -2,316 ps
worst hold (ideal clocks)    +14.6 ps        +1.2 ps
overflow                     0               0 (M2 58%)
scan chains                  .               364, 363, 363, 363
===========================  ==============  ===================

SDFHx1 is 7 ps slower from clock to QN than DFFHQNx1 and carries the next flop's SI,
so the neighbor outputs lose what record 2 gained::

    u_acs.g_state[3].pm_q[1]$_DFF_P_/QN (SDFHx1)   66.8   66.8
    place1820/Y (BUFx6f, fanout 5, 17.0 fF)         34.7  101.5
    output303/Y (BUFx6f)                            53.6  155.1    slack -30.6

The capture half of the loop keeps +34.6 ps (pm_hi_in[84] to
u_acs.g_state[7].pm_q[5], 19 cells after the port buffer), register to register
+156 ps, stall and rst_n to the gate enables +170 ps.

The placed WNS meets the placement target of -62 ps. The kit's list of cells that
no repair may use bars SDF*, so repair_timing could not size the scan flops up.
The flow's own list now keeps only SDFL (negative edge) barred.

Floorplan check
---------------

scripts/check_floorplan.tcl passes on this database::

    pass  utilization_sized      59.8% of the core at synthesis, target 60%
    pass  utilization_placed     60.0% flat, 60.0% by the tool's count, at most 70% placed
    pass  pin_sides              every pin on its edge
    pass  pin_facing             neighbor bits face each other
    pass  macro_orientation      0 macros upright
    pass  signal_layers          flow routes to M5, pins on M4 M5, limit M5
    pass  supply_layers          grid on M1 M2 M3 M5, pins on M5, limit M5
    pass  scan_chains            chains 0:363 1:363 2:363 3:364, 1453 of 1453 scan flops, 0 flops without scan, at most 1000 a chain
    pass  slvt_share             0.0% of 21770 cells, at most 28% (L 21677 SL 0 R 93)

On a copy of the record 2 database with pm_lo_in[0] moved to the north edge and
every third LVT cell swapped to SLVT, it fails and exits 1::

    FAIL  pin_sides              1 misplaced, first pm_lo_in[0] on north
    FAIL  pin_facing             1 pairs apart, first pm_lo_in[0]/pm_hi_out[0]
    FAIL  slvt_share             33.2% of 21530 cells, at most 28% (L 14292 SL 7145 R 93)
    3 failures

The early sign-off run (``signoff run --early`` on this database) passes lock,
placement (taps), exceptions and constrained. Its sdc check needs
[[timing.port]] entries for the tile's other ports, its driver and its load in
signoff/vd_tile.toml; with them, in a scratch copy, it passes 20 of 20 items.
