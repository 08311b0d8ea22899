Placement at WALK_SLOTS 6
=========================

The full RTL at six walk slots was taken through synthesis, floorplan, power
grid, scan flop replacement, global placement, timing repair and detailed
placement with ``make place`` (8 threads). The figures below are from the
RTL and flow of the commit that added the flow (``33ea616``); the layout
picture ``placement.png`` is of the same database.

.. image:: placement.png

The die is 235.49 x 147.42 um (1.60 to 1) with a core of 233.33 x 145.26
um. Cells, taps and macros cover 53.9 % of the core. The placed design holds
40,773 logic cells, 6,430 tap and end cells and 19 macros; 6,637 of the
cells are sequential, every flop a scan flop (SDFHx1) with its scan input
still open until stitching. SLVT cells are 12.4 % of the logic cells.

Before repair the walk step's stage 3 was the worst path. Walker A's
registered sum runs through the mod-3 residue tree (about 600 ps), the
mismatch then restarts the walk and fans out to the slot state of both
walkers (about 400 ps), about 120 endpoints in all. With the residue
injection's armed bit in front of the residue tree it read -157.6 ps.
A first repair without margin left -2.1 ps after detailed placement,
because legalization moved cells on that path, so repair now asks for a
20 ps setup margin, which leaves the placed design without a setup miss.

::

   global placement    tns max -15641.99   wns max -157.60
   detailed place      tns max 0.00        wns max 0.00
   worst slack max 15.2
   clk period_min = 1092.61 fmax = 915.24

.. list-table::
   :header-rows: 1

   * - figure
     - global placement
     - after repair and detailed placement
   * - WNS (ps)
     - -157.6
     - 0 (worst slack +15.2)
   * - TNS (ps)
     - -15,642
     - 0
   * - utilization
     - 53.9 %
     - 53.9 %

Other paths with less than 50 ps before repair: the lockstep error event
from the completion select, the walk unit's unregistered completion into the
install unit's SEC-DED encoder, the front end's VA high-bit check gating the
SRAM select, and ``itlb_req_valid`` into the request register's capture
select. Each has an RTL fix that keeps the stage table, to be made before RTL
freeze: register the restart one edge later, register ``done_*`` in the walk
unit, and take the SRAM select from the grant alone.

The floorplan check (``scripts/check_floorplan.py``) passed 11 of 11 items on
the placed and on the globally placed database, and failed with exit 1 on a
copy with slice 0's west data array turned to R0. ``signoff run --early`` on
the placed database gave SIGNOFF PARTIAL with lock, placement, constrained,
sdc and exceptions passed. ``check_power_grid`` found ``VDD``, ``VSS`` and
``VDD_SNS`` each connected. ``scripts/check_walkers.py`` on a floorplan
database of a trial at four slots found 1,019 flops in each walker and
failed on a copy with three of walker B's flops removed.

Not checked in this run: hold (no repair yet; the fakeram inputs need about
50 ps at every corner), clock tree, routing, IR drop and DRC of the grid,
and the final report's resistance settings for M8 and M9. The ``VDD_SNS``
bump site lies on the sensor's own M9 strap, 12.6 um from the block centre.
