Routing to GDS and the first whole sign-off run
===============================================

This record follows the first pass (record "First pass through scan, clock
tree and routing") from its unfinished detailed route to a routed GDS and the
first whole ``signoff run`` in both modes, and then to the second layout that
the run's misses called for. All flow runs used 8 threads unless stated
otherwise.

Via stacks and detailed routing
-------------------------------

The first detailed route ended its first iteration with 42,576 violations,
12,308 of them M3 shorts. The cause was the power grid. Every M2 rail met each
M9 strap of its net with a via stack as wide as the 1.6 um strap, so under
every strap the stacks' landing pads closed the vertical layers. Since the
straps repeat every 7.86 um in pairs, they took 44 % of the M3, M5 and M7
tracks. The global router saw part of that and the detailed router all of it.
The stacks are now two cuts wide (``add_pdn_connect -max_columns 2``). On the
same clock tree database the global router's capacities rose and the first
iteration of detailed routing fell to a third.

.. list-table::
   :header-rows: 1

   * - figure
     - stacks as wide as the strap
     - stacks two cuts wide
   * - global-route capacity M3 / M5 / M7
     - 527,574 / 491,777 / 429,551
     - 781,281 / 719,573 / 611,250
   * - violations after iteration 0 (6 threads)
     - 42,576 (23 min)
     - 13,594 (18 min)

In the same change the outline was fixed for RTL freeze. Taps, repair, the
clock tree and hold buffers had added 17 % to the synthesized logic by the
first pass's global routing, so ``FLOORPLAN_CELL_GROWTH`` went from 1.03 to
1.17: the die became 240.73 x 150.66 um, placement stood at 51.6 % and global
routing at 53.9 %. The functional constraints now give the scan ports half a
``clk`` period, so the repair after the tree no longer needs false paths of
its own.

The detailed route of that layout (the stock clock tree) converged in 51
minutes, and fill, the final report and the GDS took 4 more::

   [INFO DRT-0199]   Number of violations = 13518.   (iteration 0)
   [INFO DRT-0199]   Number of violations = 1702.    (iteration 1)
   [INFO DRT-0199]   Number of violations = 1162.    (iteration 2)
   [INFO DRT-0199]   Number of violations = 0.

First whole sign-off run
------------------------

``signoff run signoff/pickaxe_mmu.toml`` on that layout, both modes at SS,
TT and FF, took 14 minutes and ended ``SIGNOFF FAIL``: 25 checks passed,
structure, ir, slack, sdc and record failed, and frozen, antenna, levels and
faults had nothing to judge. DRC, LVS, routing, equivalence, the netlist's
match with the RTL, crossings, clocks, electrical limits and gate-level
simulation on the final netlist passed.

::

   FAIL  structure    7 of 10 items passed
         fail pending/constant_output: nothing fails under the pending row pickaxe_mmu:structure:constant_output: remove the row
   FAIL  slack        34 of 36 items passed
         fail hold/func/FF: -0.00146 ns (at least 0), scan_in[0] to u_translate.g_slice[0].u_slice.tag_word[95]$_SDFF_PN0_/SI; 1 of 14484 endpoints miss
   FAIL  sdc          19 of 21 items passed
         fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 5 more: no [[timing.port]] gives input_ns
   FAIL  ir           1 of 3 items passed
         fail drop/VDD: 8.4016 % (at most 2.5), 58.8 mV at u_translate.g_slice[3].u_slice.u_tag_1.u_ram (231.272, 120.96)
         fail drop/VSS: 4.7079 % (at most 2.5), 33 mV at u_translate.g_slice[3].u_slice.u_tag_0.u_ram (198.44, 120.576)
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for pickaxe_mmu: run once with --record, and commit it

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, SS (func)
     - +20.8 ps
   * - hold slack, FF (func and shift)
     - -1.46 ps, one endpoint
   * - power at TT, workload
     - 128.3 mW, of which 115.5 mW in the arrays and sensor
   * - static drop VDD / VSS
     - 8.40 % / 4.71 %
   * - wire length
     - 412,919 um, 0 router violations, 0 DRC violations
   * - utilization
     - 53.9 %

The structure rows of ``signoff/pending`` described the placed database's
unstitched scan ports and were removed. The scan ports had no budget of the
specification's in the functional mode, so the configuration gives them the
half period that the constraints give. The rtl check had first failed on the
initialization state machine's ``busy`` flag, which synthesis rebuilds from
the recoded state bits; it is listed under ``[[retimed]]`` and the check
passes. The single hold miss is a scan input whose path the extracted wires
made 1.5 ps short; the flow now ends routing with a repair on the routed
block (``flow/eco.tcl``) that extracts the wires, repairs the remaining
setup and hold misses with 5 ps of margin, and routes the changed nets again.

Static drop
-----------

The drop is the arrays'. At the workload's activity the cells draw 13 mW and
the arrays and sensor 115 mW, about 9 mA for each array. The worst points
were the arrays at the block's east and west edges, 30 um and more from the
nearest ``VDD`` bump, and the drop map (30 x 25 um tiles, worst drop in mV)
showed every edge column far above the middle of the block::

   32.8   8.5   5.0   5.4   6.2   4.1  19.5  43.1
   47.4   8.6   4.9  11.2  10.6   8.7  17.7  58.8
   20.2   4.9   6.9   6.4   6.6   3.8  14.3  28.4
   33.9   7.1   7.4  11.0  10.4   7.6  18.1  43.1

Two faults of the grid were found. The core's M8 straps stop at every array,
because pdngen keeps a core grid out of a macro that has a grid of its own,
so over the array rows no M8 carried current sideways and each array was fed
only along the two M9 straps of each net that cross it. The M9 straps,
1.6 um wide at 0.4 ohm a square, lose 0.25 ohm a micron. A third fault lay
in the feed points: bump sites whose pad would overhang the die had been left
out, which left the east edge without a ``VDD`` site. With the sites whose
pads straddle the edge counted, as the chip's lattice does, the same layout
read 6.74 % on ``VDD`` and 3.86 % on ``VSS`` (a run of ``--only power,ir``).
A second layout was built to cure both, with three changes: M9 straps
2.6 um wide, the core's M8 straps on every third rail of their net (1.62 um
pitch, 0.42 um wide, from 2.16 um and 0.36 um), and M8 straps of the arrays'
own grid on every M4 supply pin row. Its first try left ten arrays' ``VDD``
pins open, since with a strap of the same net between the M4 pins and M9
pdngen placed no stack at all; the global-placement grid check of ``make
ci`` failed on it::

   [WARNING PSM-0039] Unconnected instance u_translate.g_slice\[3\].u_slice.u_tag_1.u_ram/VDD at location (231.272um, 120.960um).
   [ERROR PSM-0069] Check connectivity failed on VDD.

With stacks from each pin row to its own M8 strap instead, no array pin was
open, and the layout went through the clock tree, global routing (no
overflow) and detailed routing. Detailed routing then stalled on the arrays'
stacks: pdngen built each one from a 16-cut M4 to M5 via at the array's edge,
an M5 jog and a single-cut M5 to M6 via in the middle, and signal wires over
the arrays' edges broke spacing and rectangle rules against them, mostly
beside the walk-cache arrays (x 150 to 170 um, y 20 to 30 um)::

   [INFO DRT-0199]   Number of violations = 88.
   Viol/Layer          M5     V5     M6     V6     M7
   CutSpcTbl            0      4      0      1      0
   Metal Spacing        3      0     25      0      0
   Rect Only           45      0      0      0      0
   Short                0      0      6      1      3

It was stopped in its seventh iteration. No further layout was tried, and the
flow went back to the first layout's grid. The second layout's static drop was
therefore not measured. Its clock tree was the designed trunk of the plan (21
BUFx16f buffers from the north pin to four taps at the slice feet, four across
the south band and seven for the clock gates, with the tree builder working
only below them). On the first layout's placement that trunk gave, with
placement parasitics:

.. list-table::
   :header-rows: 1

   * - figure
     - builder's tree
     - designed trunk
   * - SS insertion min / mean / max (ps)
     - 326.6 / 376.7 / 411.4
     - 276.7 / 309.7 / 340.6
   * - FF mean and spread (ps)
     - 212.2, 59.1
     - 195.1, 49.5
   * - port registers from the mean, SS / FF (ps)
     - 26.4 / 25.1
     - 29.9 / 21.1
   * - hold buffers after the tree
     - 5,424
     - 4,738

The trunk left the flow with the second layout, since the first layout's
figures below come from the builder's tree; its script is in the history of
``flow/clock_trunk.tcl``.

Sign-off run of the final layout
--------------------------------

The flow of the first layout, with the repair on the routed block added,
builds the final layout: the repair found its one hold miss on RVT buffers
already and swapped nothing, so the final layout is the first one. Its whole
sign-off run, with the scan ports' budgets given, the stale pending rows
removed and the feed points counted as above, was recorded with ``--record``
(``runs/signoff.csv``) and ended::

   FAIL  slack        34 of 36 items passed
         fail hold/func/FF: -0.00146 ns (at least 0), scan_in[0] to u_translate.g_slice[0].u_slice.tag_word[95]$_SDFF_PN0_/SI; 1 of 14484 endpoints miss
   FAIL  ir           1 of 3 items passed
         fail drop/VDD: 6.7393 % (at most 2.5), 47.2 mV at u_translate.g_slice[0].u_slice.u_tag_0.u_ram (9.656, 120.96)
         fail drop/VSS: 3.8607 % (at most 2.5), 27 mV at u_translate.g_slice[3].u_slice.u_data_0.u_ram (198.44, 58.368)
   SIGNOFF FAIL pickaxe_mmu (not signed off): 27 passed; failed: ir, slack; not applicable: frozen, antenna, levels, faults, record

Both misses are now rows of ``signoff/pending``. The same run again, with
those rows and the recorded figures, ended::

   SIGNOFF OPEN pickaxe_mmu (not signed off): 28 passed; open: ir, slack; not applicable: frozen, antenna, levels, faults

.. list-table::
   :header-rows: 1

   * - check or figure
     - first run
     - final run
   * - checks passed
     - 25
     - 27, and 28 with the record compared
   * - structure, sdc
     - failed
     - passed
   * - record
     - failed (no ``runs/signoff.csv``)
     - not compared, figures written
   * - hold slack at FF
     - -1.46 ps
     - -1.46 ps
   * - static drop VDD / VSS
     - 8.40 % / 4.71 %
     - 6.74 % / 3.86 %
   * - setup slack at SS
     - +20.8 ps
     - +20.8 ps
   * - clock slew at TT, worst
     - 59.3 ps
     - 59.3 ps (limit 60)

The project's own checks on the final database all passed:
``scripts/check_routed.py`` (utilization 53.9 %, aspect 1.598, SLVT 11.7 %
of 48,604 cells, the sensor 14.0 um from the centre with no cell within 3 um
and no signal wire on M1 to M4 over it, all 49,590 signal nets routed, none
above M7, pins on their edges and layers), ``scripts/check_sensor_drop.py``
(``VDD_SNS`` 0.073 %, 0.51 mV), ``scripts/check_walkers.py`` (1,292 flops in
each walker), ``scripts/scan_flush.py`` (all 6,598 scan flops on the nine
chains) and the four-state reset check. The finished-block utilization item
was seen to fail on the placed database (51.6 %). ``make clock-report`` on the
final database, with its extracted wires:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - register insertion min / mean / max (ps)
     - 287.7 / 336.8 / 372.6
     - 162.7 / 193.7 / 227.2
   * - port registers, farthest from the mean (ps)
     - 35.8
     - 33.5
   * - arrays against the register mean (ps)
     - +11.1 to +36.7
     - +5.4 to +29.6

Not checked
-----------

The second layout's static drop and sign-off figures were not measured,
since it did not route. No hand-off views (LEF, Liberty) were written. The
arrays' and sensor's timing views are typical only, so figures on their paths
are estimates, and the drop counts the arrays at the power that Liberty and
the specification give them.

