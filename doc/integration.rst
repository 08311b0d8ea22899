Integration notes
=================

Pickaxe-MMU is delivered as one hard block, ``pickaxe_mmu``, for placement in
each core beside the load-store unit and the L2 controller, which abut its
south edge. These notes list what the chip team receives and what the block
expects from its surroundings. Port behaviour is in the interface
specification, and the floorplan, clock tree and power grid are in the design
specification.

Hand-off views
--------------

The views are built from the repository by ``make views``, with the
``WALK_SLOTS`` value that the ID register reports. The target takes the final
database, stream and netlist of the flow, writes the views into
``build/views`` and reads each of them back in the tool that consumes it. The
views are built, not kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - file
     - content
   * - ``pickaxe_mmu.gds``
     - The routed block as the flow streamed it. The arrays and the sensor are
       placed cells without layout, which the chip's stream replaces by their
       own layouts of the same names.
   * - ``pickaxe_mmu.lef``
     - Abstract with the outline, the signal pins on M5 and M7 at their routed
       positions on the north and south edges, and the ``VDD``, ``VSS`` and
       ``VDD_SNS`` straps on M9 as pins. Obstructions cover M1 to M8 over the
       block. M9 holds nothing but the supply pins.
   * - ``pickaxe_mmu_SS.lib``, ``pickaxe_mmu_TT.lib``, ``pickaxe_mmu_FF.lib``
     - Timing models of the routed block, one for each corner.
   * - ``pickaxe_mmu.v``
     - The final netlist, one flat module without supply ports. The walkers'
       cells keep the prefixes ``u_walk.u_walker_a/`` and
       ``u_walk.u_walker_b/``.
   * - ``pickaxe_mmu_SS.spef``, ``pickaxe_mmu_TT.spef``,
       ``pickaxe_mmu_FF.spef``
     - Parasitics of the routed block, extracted for each corner.
   * - ``pickaxe_mmu_func.sdc``, ``pickaxe_mmu_shift.sdc``
     - The constraints of the two modes as signed off, written out whole by
       OpenSTA. They source nothing and need no variable.
   * - ``td_sensor.lef``, ``td_sensor_ss.lib``, ``td_sensor_tt.lib``,
       ``td_sensor_ff.lib``, ``td_sensor_model.sv``,
       ``td_sensor_stimulus.sv``, ``td_sensor_stub.v``
     - The sensor's views.
   * - ``fakeram_256x64_model.sv``, ``fakeram7_128x64_model.sv``
     - Behavioural models of the arrays, whose LEF and Liberty come with the
       kit.

Each timing model is written by OpenSTA's ``write_timing_model`` in a session
of its own, from the final database with parasitics extracted for that corner
and with the ``func`` constraints. Two kinds of line in those constraints are
left out for the models. The driving cell on the clock ports would be counted
into every arc, and the top brings its own drivers. The case analysis on
``scan_en`` would leave that port without arcs.

Every input has a setup and a hold arc against ``clk`` or ``pclk``, every
output has an arc from its clock with a table over the load, and every pin
has its capacitance. ``rst_n`` and ``presetn`` have a setup arc only, because
the constraints exempt them from hold at their reset synchronizers, and each
has a combinational arc to the ready outputs that it clears. The 16 outputs
that the netlist ties low have no arc. ``clk`` and ``pclk`` carry the shortest
and the longest insertion delay of their trees. The cell's area is the
block's outline, and its supplies are pg_pins.

The models hold neither the on-chip derates nor the clock uncertainty of the
block's constraints, which ``write_timing_model`` sets aside. A top that
times the block through them adds its own. With ideal clocks at the top,
OpenSTA takes the block's insertion delay out of its arcs by the clock pins'
insertion arcs. Once the top's clocks are propagated, the arcs count as they
stand.

The clock-to-output tables hold the latest arrival at each output, and
OpenSTA reads them for hold at the top as well. The earliest arrival comes
sooner by the spread of the clock tree and of the paths to that output, so a
top's hold checks on the block's outputs need a margin for it.

The array timing inside the models rests on the fakeram models, which exist
only at the typical corner, so the SS and FF models are estimates for every
arc that passes through an array. The block's own sign-off doubles the
derate of these arcs for that reason, and the models carry no derate at all.

ASAP7 has one set of extraction rules, so the three SPEF files hold the same
parasitics under the names of sign-off's corners.

Each constraint file is written by OpenSTA's ``write_sdc`` in a session of its
own, on the final database with the TT parasitics. The session reads the
mode's constraints as sign-off reads them, with the clock tree built, and
writes what the timer holds. Every clock, case analysis, derate, exception,
driving cell and load is kept, with one line for each port. A port budget
counts from the mean clock arrival at the block's registers, and the written
port delays name the clock pin of the register nearest that mean on the TT
tree as their reference pin. A reader times that pin's latency at its own
corner. Sign-off reads the constraints at each corner anew and picks the
register nearest that corner's mean. At SS and FF that register lies up to 3
ps from this one, and the port slacks differ by as much. The files give times
in picoseconds and capacitances in femtofarads, the units of the kit's
Liberty, and carry no ``set_units`` line, so the kit's Liberty must be read
first. The derates on the arrays and the sensor name their cells in any
library, so one file serves every corner.

The sensor views travel with the block because the block's netlist and GDS
instantiate ``td_sensor`` as a black box. They are a LEF abstract of the
12 x 12 um macro, Liberty models at SS, TT and FF written from the sensor's
data (60 ps setup and 20 ps hold at its inputs, outputs valid 250 ps after
the clock, 1 fF per pin), a behavioural model for simulation, and an empty
stub with the same pins for tools that need the cell defined. The stub is
written from the sensor's Liberty. The behavioural model reads its readings
from the bench-side package ``td_sensor_stimulus``, which comes with it. The
three Liberty models carry one set of figures.

``make views`` ends with the read-back checks below, and ``make views-check``
runs them alone. ``make views-check-broken`` breaks one view at a time in a
copy under ``build/views_broken`` and shows that its check fails.

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - view
     - read by
     - check
   * - GDS
     - KLayout
     - One top cell ``pickaxe_mmu`` with the abstract's outline, as many
       placements of each array and of the sensor as the netlist has
       instances, and layout in every other cell.
   * - LEF and Liberty
     - OpenROAD, both macros in an empty design
     - Signal pins on M4 to M7 reaching the outline, supply pins on M8 or M9,
       and obstructions on M1 to M8. At each corner the Liberty has the
       abstract's signal pins with their directions, a capacitance and the
       arcs above. The sensor's abstract and Liberty have the same pins.
   * - Liberty
     - OpenSTA
     - At each corner, on a wrapper with ideal ports, the setup and hold of
       ``itlb_req_valid`` and ``apb_psel`` and the clock-to-output delay of
       ``itlb_rsp_valid`` and ``apb_pslverr`` equal the Liberty's numbers, in
       the picoseconds and femtofarads of the constraints.
   * - netlist
     - Yosys, Verilator
     - Yosys links it with the cells' Liberty, the array models and the
       sensor's stub. Verilator reads it with the array models and the
       sensor's behavioural model.
   * - SPEF and SDC
     - OpenSTA
     - With the netlist, every driver that has a load is annotated at each
       corner. ``func`` at SS and FF and ``shift`` at TT read with
       ``read_sdc`` in a session where ``source`` fails, without a message.
       They define ``clk`` and ``pclk`` as propagated clocks, hold
       ``scan_en`` at 0 in ``func`` and at 1 in ``shift``, and time
       ``itlb_req_valid``.

Sensor supply
-------------

The sensor runs on ``VDD_SNS``, a quiet supply at core voltage with its own
bump. The block's bump sites lie on the chip's 40 um pitch for each net, the
``VSS`` sites half a pitch off the ``VDD`` sites in both directions. The
``VDD_SNS`` bump takes the place of the ``VDD`` site at (118.85, 88.56) um from
the block's lower left corner, over the sensor's own M9 strap and about 13 um
north of the block centre, and the chip's bump lattice must be aligned on that
site. The strap, 1.6 um wide, runs north to south over the sensor only and is
the block's ``VDD_SNS`` pin. Under it, two M8 straps of ``VDD_SNS`` and one of
``VSS``, each 1.6 um wide, cross the sensor and reach its pins through M7.
The main ``VDD`` and ``VSS`` straps keep 1 um clear of the sensor, the strap
stands where the main ``VDD`` strap of its pair would be, and the sensor's
``VSS`` strap is joined to the main ``VSS`` straps of its row on both sides.
So no other current flows in the ``VDD_SNS`` straps, and the sensor returns its
current on the main ``VSS``. The feed points given to sign-off, every strap
under a site's 16 um pad at points 2 um apart, are written from the final
layout by ``scripts/power_sources.py`` to ``signoff/power_sources.toml``.

The budget is 2 % static drop at the sensor's 0.5 mW. At the 0.7 V of the
typical corner that is 14 mV at about 0.71 mA, so the path from the bump to
the sensor's supply pins may have at most about 20 ohm. The final run
(record "Clock slew at the leaves of the gated trees") measured 0.075 %
(0.53 mV) on ``VDD_SNS`` with the bump taken as an ideal source. The package must bring ``VDD_SNS`` to that bump from a source separate
from the core's ``VDD``, at the same voltage, and its own drop adds to the
block's.

Pin order
---------

The 592 south pins follow the order that the neighbours froze, from west to
east ``itlb_req``, ``itlb_rsp``, ``dtlb_req``, ``dtlb_rsp``, ``hint_req``,
``hint_rsp``, ``l2_req``, ``l2_rsp``, each bus from bit 0 in the west to its
top bit in the east. The order is the contract. The positions follow from the
flow's pin placement, alternating M5 and M7, and are published in the LEF. A
change of order is a change of contract with both neighbours. The north pins
carry clocks, resets, APB, the ``pm_`` port and scan, and their order is free.

Clocks and resets
-----------------

The block expects ``clk`` at 1.111 ns and ``pclk`` at 10 ns in mode ``func``,
with no phase relation between them, and both at 10 ns in mode ``shift``. Both
enter as pins on the north edge, and no divided or derived clock crosses the
boundary.

``rst_n`` and ``presetn`` are active low and may be asserted and released at
any time, because each goes through its own synchronizer. Each must stay low
for at least three cycles of its clock, and the clock must run during the
reset, since every flop resets synchronously. The L1 TLBs, the hint source
and the L2 controller must share ``rst_n``, because a core reset abandons
their requests without a response. The APB master shares ``presetn``. At power-on ``rst_n`` must stay low until
``presetn`` has been low for three rising edges of ``pclk``, so that the APB
side's handshake flops are reset before the core asks them for its
configuration.

When both resets are low together, both configuration copies end at their
reset values (directory base 0, every checker enabled), so software must
program the directory base and purge after a power-on or any reset that takes
both domains. Only when one domain has reopened before the other resets does
the configuration survive.

The register crossing relies on ``clk`` running about nine times as fast as
``pclk``, as it does in mode ``func``. At that ratio an acknowledge from
before a core reset cannot be taken for the answer to the access that the APB
side sends again after it. The block is not specified for function with a
slower ``clk``.

On the final layout, ``make clock-report`` gives ``clk`` an insertion delay of
248 to 328 ps at SS (mean 293 ps) and 151 to 220 ps at FF (mean 186 ps)
across its 6,358 registers, and the arrays are clocked between 13 ps before
and 37 ps after that mean at SS. The port registers lie within 39.2 ps of
their mean at SS, 33.5 ps at TT and 30.4 ps at FF in the final run's sign-off.

Scan
----

``scan_en`` selects shift in every scan flop and opens every clock gate.
``scan_in[7:0]`` and ``scan_out[7:0]`` are the eight ``clk`` chains and
``scan_in[8]`` and ``scan_out[8]`` the ``pclk`` chain. The chains are stitched
by placement and stitched again in the order of the built clock tree, so the
order of the flops on a chain is set by the layout and is published only in
the netlist. Each ``clk`` chain holds 794 or 795 flops and the ``pclk`` chain
240. In mode ``func`` the chip holds ``scan_en`` low.

IR drop
-------

Static drop in the block is held to 2.5 % on ``VDD`` and ``VSS`` and 2 % on
``VDD_SNS``, measured from the bump sites, taken as ideal sources, to the cell
and macro pins. The drop of the package and of any chip-level network above
the bumps adds to this. The chip's own budget must therefore leave the block
its full share below the bumps and hold the drop above them to what remains
of the chip's limit. The final run measured 1.17 % (8.2 mV) on ``VDD`` and
1.60 % (11.2 mV) on ``VSS`` at the workload's 128.4 mW at TT, with each
array drawing the power that the specification gives it on top of its model.
