vd_tile: taps kept in place, whole sign-off passes
==================================================

Record 15 ended SIGNOFF OPEN on one item, the tap distance. Its placement
stage freed the taps together with the path metric registers that the
floorplan locks, so the placer moved 336 cells up to 52.4 um from a tap
(limit 30 um). flow/lib/place.tcl now frees only the registers. We rebuilt the
tile from the clock tree onwards with that placement (make tile) and ran the
whole sign-off again (``signoff run --record signoff/vd_tile.toml``).

Result
------

::

    PASS  placement    4 of 4 items passed, 12 s
    PASS  slack        30 of 30 items passed, 54 s
    PASS  clocks       10 of 10 items passed, 322 s
    PASS  ir           2 of 2 items passed, 554 s
    PASS  drc          3 of 3 items passed, 578 s
    SIGNOFF PASS vd_tile: 26 passed; not applicable: frozen, macros, antenna,
    rebuilt, levels, goals, faults, record

=============================  ==============  ==============
Figure                         record 15       record 16
=============================  ==============  ==============
sign-off verdict               OPEN (taps)     PASS
cells, placed                  23,464          23,453
cell area                      2,970.1 um2     2,971.0 um2
setup slack, func SS           +4.4 ps         +2.5 ps
hold slack, func FF            +10.4 ps        +10.3 ps
clock skew                     27 ps           27.1 ps
clock-pin slew at TT           41.4 ps         43.4 ps
IR drop                        0.16%           0.19%
power (workload, TT)           6.04 mW         6.04 mW
SLVT share                     1.0%            1.0%
=============================  ==============  ==============

Worst slack of each mode and corner (ps):

========  ======  ======  ======  ======  ======  ======
Mode      SS      SS      TT      TT      FF      FF
          setup   hold    setup   hold    setup   hold
========  ======  ======  ======  ======  ======  ======
func      +2.5    +30.2   +27.7   +19.0   +41.0   +10.3
shift     +5,086  +30.2   +5,338  +19.0   +5,478  +10.3
========  ======  ======  ======  ======  ======  ======

The setup margin at SS is 2.5 ps. The tile's hold at FF keeps 10.3 ps, which
covers the 4 to 6 ps that flat timing at the top is known to lose inside a
block.

The top's views (LEF, Liberty at SS, TT and FF, each written in a session of
its own) come from this database. The tile's pins lie on a 0.048 um grid from
its own origin, which the top has to respect when it places the tiles.
