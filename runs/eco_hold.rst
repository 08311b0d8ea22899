Hold repair on the routed block
===============================

The final layout of Pickaxe-MMU in the record "Routing to GDS and the first
whole sign-off run" missed hold at FF by 1.46 ps on one path, from
``scan_in[0]`` through two RVT buffers (``hold14473`` and
``scan_in_buffer_0``) to the SI pin of chain 0's first flop,
``u_translate.g_slice[0].u_slice.tag_word[95]``, in both modes. The repair
after routing could only swap threshold flavours, and both buffers were RVT
already, so it made no change. This record replaces that step by an ECO that
inserts cells and routes only the nets it changes. All runs used 4 threads on
a copy of the final layout's detailed route.

Cause
-----

Two things kept the old step from mending the path. A hold buffer needs new
wires, and ``detailed_route`` in this OpenROAD build tracks and routes every
regular net again, whether it has a wire or not. On the routed block with
six changed nets, track assignment handled 210,358 vertical wires, about as
many as that layout's route from scratch (209,575), and the first iteration
had reached 19.8 GB at 30 % after six minutes when it was stopped. The old
step also read the constraints before the extracted parasitics, so its port
budgets counted from other clock arrivals than sign-off's, and it showed the
miss as 7.6 ps.
With the parasitics read first, the flow and sign-off agree to 0.01 ps.

Fix
---

The stage runs in two sessions, because extraction rewrites the wires of its
session's database and drops the router's patches.
``flow/eco_parasitics.tcl`` extracts the routed block and writes its SPEF.
``flow/eco.tcl`` reads the routed database and that SPEF for each corner,
then the functional constraints with ``scan_en`` free, and repairs hold to
10 ps. Unchanged cells are locked for the legalisation and placed again
after it, and the nets whose pins changed or moved lose their wires. For the
detailed route every other routed net is held as a special net: its wire
becomes fixed shapes, patches included, and its wire, pins and guides are set
aside and restored after the route. The router then sees only the nets to
route. With no net to route the router is not started, since it stops on an
empty design. The stage stops if the router reports violations or leaves a
net unrouted, and it ends with a timing report on the newly extracted wires.

The repair added three BUFx2 RVT cells, one behind the ``scan_in[0]`` port
and two on paths under 10 ps (a walk-cache tag input and the sensor's start
pin); its own summary counts two. A seventh net, on a ``fill_region`` scan
path, kept its pins but lost its wire, which points to a move that the
repair tried and took back. Seven nets were routed::

   [INFO FLW-0941] routed: worst setup slack 22.9 ps, worst hold slack -1.5 ps
   [INFO FLW-0942] repaired: worst setup slack 22.9 ps, worst hold slack 10.4 ps
   [INFO FLW-0943] 6 nets changed by the repair
   [INFO FLW-0944] 7 nets to route: _00326_ {scan_in[0]} u_walk.u_walker_a/_00718_ u_walk.u_walker_b/_00699_ net14713 net14715 net14716
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0947] extracted after the repair: worst setup slack 22.9 ps, worst hold slack 9.0 ps

The 49,586 held nets came back unchanged: each wire had the same
encoding as in the input database, and each net the same pins. The router's
own checker (``check_drc``) found nothing in the seven routed nets' areas of
the written database, and 25 shorts in the same kind of area of the bad input
below. Fill, the final report and the GDS then ran as before.

Before and after
----------------

Sign-off figures are from ``signoff run`` on the final layout and on the
repaired copy, groups slack, routing, placement, drc, lvs, equiv, structure
and electrical for the latter. Hold is the worst of both modes.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - hold slack FF
     - -1.46 ps
     - +8.95 ps
   * - hold slack TT
     - +5.77 ps
     - +17.98 ps
   * - hold slack SS
     - +15.96 ps
     - +27.58 ps
   * - ``scan_in[0]`` path at FF
     - -1.46 ps
     - +9.7 ps
   * - setup slack SS
     - +20.8 ps
     - +20.8 ps
   * - sign-off routing, drc and lvs
     - pass
     - pass
   * - cells
     - 55,132
     - 55,135

After the repair the worst hold path at FF is the ``fill_region[6]`` to
``fill_region[12]`` scan path of the walkers (8.9 ps before). Its net is the
one that lost its wire in the repair, so the repair timed it with a
global-route estimate, which put it above the margin.

.. list-table::
   :header-rows: 1

   * - session
     - wall time
     - peak memory
   * - extraction and SPEF
     - 33 s
     - 0.9 GB
   * - repair, route and timing report
     - 3 min 55 s to 4 min 16 s
     - 6.0 GB
   * - fill cells
     - 21 s
     - 1.0 GB
   * - final report and GDS
     - 4 min 24 s
     - 2.5 GB

Of the repair session, the detailed route of the seven nets took 23 s and
5.8 GB. The closing extraction and report added 80 s, since the same session
without them took 2 min 35 s.

Checks and what went unchecked
------------------------------

The stage's violation check was run once on a bad input: the same database
with ``VSS`` squares on M2 and M3 over the site of the port's new buffer. The
router ended its 64 iterations with six shorts after 16 minutes, and the
stage stopped without writing the database::

   [ERROR FLW-0945] 6 routing violations after the repair, see 5_eco_drc.rpt

The path without a net to route was run once, on the repaired block with the
margin at 0 ps: nothing changed, the router was skipped, and the extracted
report gave 9.0 ps as before. The setup repair was not needed and is not
part of the stage. The router's
pin-access failure on untouched nets (DRT-1231) was not met, since the router
looks for access only to the pins of the routed nets. The global router's
incremental end doubled the guides of 6,107 unchanged nets, and the written
database is 7 MB larger than the input. Neither is read after routing. The
flow repairs at the slow and fast corners only, so TT was seen in sign-off
alone. Sign-off's DRC deck ran on 80 of the die's 400 windows, which need not
include the changed areas. Antennas have no rules in this kit and were not
judged, and a whole sign-off run, the gate-level simulation and the power
checks were not run on the repaired copy.
