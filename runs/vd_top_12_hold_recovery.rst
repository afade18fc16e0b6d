Hold buffer recovery at the top
===============================

Records 40 to 42. The top of release 1.0 holds 5,639 hold buffers (cells named
hold*) on its final database, 4,510 of them placed by the clock stage. We
classed them by the path that each serves (``make hold-buffers``), removed the
two largest classes at their cause in the clock stage, and changed the stages
after the route so that the top would be detailed-routed once and then
patched. The patch route is not yet incremental (section Stages after the
tree).

- Record 40: a fresh clone of 1.0's commit (03b4638) from an empty build folder,
  THREADS = 8, run to the top's tree stage and its global route. We stopped it
  in the route stage's detailed route at 03:43, since two detailed routes of
  the top side by side would not fit in the machine's 48 GB (22 GB and 18 GB
  resident, 7 GB free). Its final database was not built.
- Record 41: the new clock stage (fd1d0ae) on record 40's placement.
- Record 42: a development run of the new stages after the tree, from a
  clock stage that predates the launch rule below (it clocked 276 registers
  ahead, among them the sample FIFO's marker registers), on the flow's tile
  Liberty, at THREADS = 6 for the route and 8 after it. Its stages ran by
  hand, not by make.

Classes of 1.0's hold buffers
-----------------------------

On the tree stage of record 40 (placement estimates at FF, func mode with
scan_en free, as the stage repaired):

==========================================  ==========  ==========  ==========
Class                                       record 40   record 41   record 42,
                                            (1.0)       (1.1)       route
==========================================  ==========  ==========  ==========
scan hop, one clock branch                  59          84          89
scan hop, across clock branches             2,282       148         152
tile port into top                          0           0           19
input sbw_in_* (pass-through) to top        1,886       0           13
input smp_* (sample link) to top            127         145         149
other input to top                          33          39          38
into SRAM pin                               51          51          64
register to register (D)                    72          193         266
hold* instances                             4,510       660         790
==========================================  ==========  ==========  ==========

Record 40's cross-branch hops cover 270 pairs of launch and capture branch,
record 41's 78. Every buffer was classed in each run; ``HOLD_ARGS=--break``
leaves one buffer's output open and the check fails on the eight buffers that
no longer reach a pin.

Causes and fixes
----------------

- Pass-through inputs. Each input counts from the mean clk_core arrival with a
  minimum delay of 0. At FF the input launches at the early arrival of the
  mean register (315.2 ps on record 41's first try) and the first-stage
  register captures at its own late arrival (366.3 ps). The 5% derates on
  about 340 ps of clock path, the 10 ps of hold uncertainty, the 4.3 ps hold
  time and the 10 ps repair margin then need about 60 ps of input path, six
  or seven BUFx2 a bit. The clock stage now gives such registers bins of
  their own, tapped from the nearest trunk buffer and balanced 55 ps ahead of
  the rest at SS (flow/vd_top/clock.tcl, section PORT REGISTERS; Schladming-VD
  specification, section Clock tree of the top). 40 ps from the leaves left
  1,270 buffers, since a delay line of one stage was the earliest that a leaf
  tap gave. 80 ps removed them all but would spread the flops over 108 ps,
  beyond the 100 ps across the hierarchy; 55 ps keeps inside sign-off's window
  for port registers (62.5 ps) and the skew target.
- Registers that the first rule also selected moved the buffers further on.
  The sample FIFO's write data registers, clocked ahead, took 448 buffers at
  the register file's inputs, and the FIFO's marker registers 60 on their
  launches into the sector control. A register now stays with the rest if it
  drives a macro or tile pin, or if a functional path that it starts has less
  than 80 ps of hold slack with the clock ideal. The rule then selects the
  pass-through's first stage alone. The sample link's write data keep their
  buffers (145).
- Scan hops. The placement stage stitches the chains by location before any
  branch exists, and 2,282 buffers stood at hops between branches. The clock
  stage now stitches the top's chains again once the bins and gate clones are
  known: each chain keeps its area, and its walk stays on a branch while that
  branch has flops in the area, port branches last. The estimated chain wire
  grows from 6,738 to 9,455 um on the five clk_core chains, and 110 buffers
  that placement had put on the old hops are removed. The 148 buffers left
  serve 78 crossings; no lockup latch was added, since the crossings need at
  most a few buffers each.
- Trunk leaves. Each column now has a leaf for the branches north of the
  middle channel and one for those south of it, so that no leaf carries a
  whole column's taps (record 38: 45.7 fF on the west leaf, 90.9 ps at SS).
- The register-to-register class grew from 72 to 193, mostly ld_data to
  tile_ld_data (106) and the survivor's capture to write decode (36). These
  registers now hang on different leaves, which share less of the trunk, and
  the 17 ps delay stages set each branch within 8.5 ps of its aim.

Stages after the tree
---------------------

The closure and swap stages are gone. The route stage repairs slew, setup and
hold on the global route's parasitics before its detailed route, as before.
The ECO stage (flow/vd_top/eco.tcl) repairs slew (20% of the limit kept),
hold (10 ps beyond the SDC's) and setup on the extracted wires, legalizes with
every untouched cell locked, and routes only the nets whose cells or pins
changed. Markers or a stop of that route send every signal net back to the
router, as the closure stage did, and the log says so.

Hold drift between stages, on record 42, for the endpoints under 20 ps of hold
slack (the stages write every endpoint within 60 ps):

============================  ======  =======  =======  ======  =======
From, to                      least   1%       5%       median  most
============================  ======  =======  =======  ======  =======
tree stage, global route      -14.7   -8.8     -0.6     +0.5    +46.0
global route, extracted       -18.4   -15.3    -2.1     -0.5    +23.5
============================  ======  =======  =======  ======  =======

The tree stage's 10 ps margin equals the final one, and its drift to the global
route is centred, so it buffers no endpoint that the final layout would not
need. The global route's 5 ps leaves the tail of its drift to the ECO stage,
which found hold at -8.2 ps on the extracted wires, repaired 588 nets and
routed them again.

Record 42's stages after the tree, at THREADS = 6 for the route:

::

    route: [INFO RSZ-0046] Found 47 endpoints with hold violations.
    route: [INFO RSZ-0032] Inserted 50 hold buffers.
    route: [INFO DRT-0199]   Number of violations = 0.
    eco:   [INFO RSZ-0034] Found 109 slew violations.
    eco:   [INFO RSZ-0038] Inserted 44 buffers in 75 nets.
    eco:   [INFO RSZ-0046] Found 123 endpoints with hold violations.
    eco:   [INFO RSZ-0032] Inserted 210 hold buffers.
    eco:   worst slack min 10.0, max 7.0 (on the route stage's parasitics)
    eco: 588 nets to route again

=================================  ==================  ==================
Figure                             record 40 (1.0)     record 42
=================================  ==================  ==================
hold buffers, tree stage           4,510               740
hold buffers inserted at the       717                 50
global route
hold buffers, routed database      (not reached)       790
cells, routed database             (not reached)       24,623
                                   (1.0 final: 29,635)
cell area, routed database         (not reached)       3,442.1 um2
                                   (1.0 final: 3,827.2)
setup at the global route, SS      -16.0 ps            -14.3 ps
setup and hold, routed and         (not reached)       -2.2 ps at SS,
extracted, before the ECO                              -8.2 ps at FF
route stage, wall                  stopped             2 h 15 min (13 min
                                                       of it paused)
=================================  ==================  ==================

The incremental route is not incremental. In a session that reads the routed
database, detailed_route assigned tracks to as many wires as the route stage
did and ran its search and repair over the whole die:

::

    route stage: [INFO DRT-0184] Done with 125709 vertical wires in 13 frboxes and 97959 horizontal wires in 7 frboxes.
    eco stage:   [INFO DRT-0184] Done with 126136 vertical wires in 13 frboxes and 98136 horizontal wires in 7 frboxes.
    route stage: [INFO DRT-0033] M2 shape region query size = 38234.
    eco stage:   [INFO DRT-0033] M2 shape region query size = 38074.
    eco stage:   [INFO DRT-0199]   Number of violations = 4531.   (0th iteration, 21 min)

The fixed shapes on M2 are the same in both, so the router took none of the
route stage's wires as given: it routes every net that has a guide, and the
global route keeps a guide for every net. The wires of the 27,112 untouched
nets were routed again, and the ECO stage costs as much as a full route. The
markers that the closure stage of 1.0 met at untouched clock nets fit this:
those nets were being routed again too.

In its third pass (after 4,531 and 522 violations) the route stopped, as 1.0's
ECO stage had, and the stage sent every signal net back to the router:

::

    [ERROR DRT-1231] Pin u_out.g_entry\[10\].stored\[0\]$_DFF_P_/SI does not have access point
    eco: the incremental route stopped: DRT-1231

That second route had not ended when the session closed, so record 42 has no
final database. A probe on record 42's routed database took the guides off
every net but 40 whose wires it removed: track assignment then handled 186 and
129 wires, so the router keeps the wires of nets without a guide, but its
first pass still walked the whole die, 10% every 4 minutes at four threads,
and its 25 minute limit stopped it at 50% with 146 violations. Keeping the route stage's wires therefore needs
either guides for the edited nets alone, once the probe shows that it ends
clean, or the ECO in the route stage's own session, where the router keeps its
state. Neither is in the flow yet.


What was not done
-----------------

- No ``make signoff`` ran on the new flow from an empty build folder, and no
  release 1.1 was built. Record 40's final database, on which 1.0's 5,639
  buffers would be classed, was not built, nor was record 42's.
- No sign-off run, own check or ``make views`` ran on a layout of the new
  flow. The smp_first input path was not read again.
- Record 42's clock stage is not the committed one, and its top read the
  flow's own tile Liberty, not the hand-off method's.
