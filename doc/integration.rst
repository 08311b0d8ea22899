Integration notes
=================

Pickaxe-MMU is delivered as one hard block, ``pickaxe_mmu``, for placement in
each core beside the load-store unit and the L2 controller, which abut its
south edge. These notes list what chip integration receives and what the
block expects from its surroundings. Port behaviour is in the interface
specification, and the floorplan, clock tree and power grid are in the design
specification.

Hand-off views
--------------

The views are built from the repository by ``make views``, with the
``WALK_SLOTS`` value that the ID register reports. The target takes the final
database, stream and netlist of release 2.0, which is built from the RTL with
the power-on change of the section Clocks and resets folded in, writes the
views into ``build/views`` and reads each of them back in the tool that
consumes it. The views are built, not kept in the repository.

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
   * - ``pickaxe_mmu_SS_early.lib``, ``pickaxe_mmu_SS_late.lib`` and the
       same for TT and FF
     - Timing models of the routed block, an early and a late library for
       each corner.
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
       kit. A read returns the stored word. Given
       ``+fakeram_256x64_upset=WORD`` or ``+fakeram7_128x64_upset=WORD`` in
       hex, a model returns a stored word equal to WORD with one bit
       inverted, bit 0 at its first read of it and the next bit at each later
       read, so that a bench can test in-line correction from outside the
       block.

Timing models
~~~~~~~~~~~~~

Each corner has two timing models of the routed block, an early library for
the shortest paths and a late library for the longest. Both are written by
``flow/views_timing.tcl`` in an OpenROAD session of their own, from the final
database with parasitics extracted for that corner. The session reads the
``func`` constraints for their clocks, the propagation of the built tree and
the block's derates, 5 % early and late on cells and nets and 10 % on the
arrays and the sensor. It sets aside their port delays, exceptions, clock
uncertainty, drivers, loads and case analysis, which belong to the top that
reads the models. It then times the flat block with an ideal ramp on every
input at each index of the tables, so that every arc holds the block's own
derates.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - pin
     - arcs, in both libraries unless stated
   * - input
     - Setup and hold against each clock whose registers the input reaches,
       over the clock pin's slew and the input's slew (5 to 160 ps). The
       setup value comes from the latest path, with the capture clock at its
       earliest, and the hold value from the earliest path, with the capture
       clock at its latest.
   * - output
     - Clock to output from each clock that launches it, over the clock pin's
       slew and the load outside the block (1.44 to 92.16 fF). The early
       library holds the earliest arrival and the smallest transition, the
       late library the latest arrival and the largest transition.
   * - ``rst_n``, ``presetn``
     - As inputs, against ``clk`` and ``pclk``, and besides a combinational
       arc to the ready outputs that each clears (``itlb_req_ready``,
       ``dtlb_req_ready``, ``hint_req_ready`` and ``apb_pready``), earliest in
       the early library and latest in the late one.
   * - ``clk``, ``pclk``
     - The earliest and the latest arrival at the clock's registers and
       arrays, as minimum and maximum clock tree path over the pin's slew.

The 16 outputs that the netlist ties low have no arc. An output pin has no
capacitance, since the block's wire to it is inside its tables. An input pin
has the whole capacitance of its net inside the block in the late library.
A driver outside the block sees the far part of that net behind the wire's
resistance, so a lumped load delays it more than the net does. In the early
library the pin has the lumped load that brings an edge from the
constraints' driving cell, ``BUFx2_ASAP7_75t_R``, to the net's first cell as
early as the net with its parasitics does. A stronger driver sees less of the
net, so its delay into the early load is longer than on the block, and hold
at the inputs is that much better through the model than on the block. In a
trial with ``BUFx12f_ASAP7_75t_R`` at every input it was up to 2.6 ps better
at SS (record "Timing views against the flat block"). Clock pins have short
nets and take the whole capacitance, the smaller of rise and fall in the
early library and the larger in the late one. The cell's area is the
block's outline, and its supplies are pg_pins.

OpenSTA keeps only the first of two arcs of one type between the same two
pins, so one library cannot hold both an earliest and a latest clock-to-output
arc. In a trial with both, OpenSTA timed setup at the outputs through the
early arc, up to 68 ps better than the flat block (record "Timing views
against the flat block"). The models are therefore an early and a late
library, which a top reads with ``read_liberty -min`` and ``read_liberty
-max`` at each corner, or with ``define_scene -liberty_min`` and
``-liberty_max``. OpenSTA then times hold through the early library and setup
through the late one, and loads each input pin with the capacitance of the
library of its path. Read alone, the late library gives hold at the outputs
from the latest arrival. The model read-back check below shows the reading.

A top that times the block through the models adds three things. It sets
its own clock uncertainty, since the models carry none. It sets its own
derates on its own cells and nets. It keeps its derates off the block's arcs,
which hold the block's derates already, with a derate of 1 on the model::

   set_timing_derate -early -cell_delay 1.0 [get_lib_cells */pickaxe_mmu]
   set_timing_derate -late -cell_delay 1.0 [get_lib_cells */pickaxe_mmu]
   set_timing_derate -early -cell_check 1.0 [get_lib_cells */pickaxe_mmu]
   set_timing_derate -late -cell_check 1.0 [get_lib_cells */pickaxe_mmu]

The arcs count from the clock's edge at the block's pins, so the top times
with propagated clocks.

The models serve scan shift as they are. Their arcs were written with
``scan_en`` free, so ``scan_in`` and ``scan_out`` have their shift paths, and
a top in shift holds ``scan_en`` at 1 by case analysis, which leaves the
arcs of the scan pins as they are and only stops those of ``scan_en``. The
shift clocks' periods come from the top's ``shift`` constraints.

The array timing inside the models rests on the fakeram models, which exist
only at the typical corner, so the SS and FF models are estimates for every
arc that passes through an array. The block's own sign-off doubles the
derate of these arcs for that reason, and the models carry that derate.

ASAP7 has one set of extraction rules, so the three SPEF files hold the same
parasitics under the names of sign-off's corners.

Written constraints
~~~~~~~~~~~~~~~~~~~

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
ps from this one on the final database of commit ``ae78b21``, and the port
slacks differ by as much. Each file begins with the constraints' own
``set_units`` line, times in picoseconds and capacitances in femtofarads. The
derates on the arrays and the sensor name their cells in any library, so one
file serves every corner.

Models against the flat block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The comparison check times every signal port of the block at SS and FF in
both modes twice, once through the two models of the corner in a top of the
same ports and once through the final netlist with its SPEF, and prints the
difference of the worst setup and hold slack port by port, into
``build/views_compare``, and the range of differences for each interface.
Both timings read the same constraints, the mode's written file with its
clocks propagated. The written port delays count from a register's clock pin,
which the model does not have, so both timings read each of them as a number,
the budget plus that pin's clock arrival on the flat block at the corner, late
for a longest delay and early for a shortest, as OpenSTA takes the reference
pin. On the flat block these numbers give the slacks of the written file to
within 0.001 ps (record "Timing views against the flat block", release 1.1
models), except at the ports that an exception with ``-ignore_clock_latency``
names, where OpenSTA drops the reference pin's latency. The exceptions that
name pins inside the block, the bounds on the reset synchronizers' inputs,
are left out of both timings. The reset inputs have no budget of their own,
so both timings give them one of 0 ps at the mean arrival of their clock. In
``shift``, ``scan_en`` stays free in both, since OpenSTA stops the clock at
every gate whose test enable is held at 1 on the flat block, and the model's
scan ports are timed once more with ``scan_en`` held at 1 and must keep their
slacks.
The models carry the block's derates, and the top's derates in the ``func``
file stay on the ports' drivers with the model's own derate set to 1, as
above.

A model passes when no port's slack through it is more than 1 ps better than
on the flat block and none is more than 10 ps worse.

Sensor views
~~~~~~~~~~~~

The sensor views travel with the block because the block's netlist and GDS
instantiate ``td_sensor`` as a black box. They are a LEF abstract of the
12 x 12 um macro, Liberty models at SS, TT and FF written from the sensor's
data (60 ps setup and 20 ps hold at its inputs, outputs valid 250 ps after
the clock, 1 fF per pin), a behavioural model for simulation, and an empty
stub with the same pins for tools that need the cell defined. The stub is
written from the sensor's Liberty. The behavioural model reads its readings
from the bench-side package ``td_sensor_stimulus``, which comes with it. The
three Liberty models carry one set of figures.

Read-back checks
~~~~~~~~~~~~~~~~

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
       and obstructions on M1 to M8. At each corner both libraries have the
       abstract's signal pins with their directions, a capacitance at every
       input and the arcs above. The sensor's abstract and Liberty have the
       same pins.
   * - Liberty
     - OpenSTA, the early library by ``-min`` and the late one by ``-max``
     - At each corner, on a wrapper with ideal ports at the tables' third
       slew and load and a top's derate of 5 % kept off the model, the setup
       of ``itlb_req_valid`` and ``apb_psel`` equals the late library's
       number, their hold the early library's, the latest clock-to-output of
       ``itlb_rsp_valid`` and ``apb_pslverr`` the late library's and the
       earliest the early library's, and the same for the path from
       ``rst_n`` to ``itlb_req_ready``, in the picoseconds and femtofarads of
       the constraints. With the derate left on the model, the latest
       clock-to-output moves.
   * - models against the flat block
     - OpenSTA
     - As described above, at SS and FF in both modes: no port's slack
       through the models more than 1 ps better than on the flat block or
       more than 10 ps worse.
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
(0.53 mV) on ``VDD_SNS`` with the bump taken as an ideal source. The package
must bring ``VDD_SNS`` to that bump from a source separate from the core's
``VDD``, at the same voltage, and its own drop adds to the block's.

Pin order
---------

The 592 south pins follow the order frozen with both neighbours, from west to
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
their requests without a response. The APB master shares ``presetn``.

At power-on the reset controller asserts both resets together and holds each
low for at least three cycles of its own clock with that clock running. It
may then release them in either order, by any margin. The core watches
``presetn`` through a reset synchronizer of its own on ``clk``, and the APB
side's synchronized reset through ``u_control.u_apb_reset_sync``, so it waits
for the APB side's reset before it reloads its configuration or serves a
register access. Releases 1.0 and 1.1 required ``rst_n`` to stay low until
``presetn`` had been low for three rising edges of ``pclk``. Inside the block
``presetn`` reaches the flop ``u_core_apb_reset.first`` on ``clk`` as well as
the APB side's reset synchronizer on ``pclk``, so a top that times
``presetn`` sees an asynchronous endpoint on each clock.

Under the rule both clocks run before either reset rises. From release
2.0, once the core has seen ``presetn`` low it
waits to see the APB side's reset come and go. If ``clk`` starts only after
``presetn`` has risen, stops across the end of the APB side's reset, or sees
a ``presetn`` pulse shorter than three ``pclk`` cycles, the core can wait for
good, its configuration reload never ends and its ports stay shut. A
``presetn`` given by the rule ends the wait, and ``rst_n`` does not.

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

On the final layout of record "Clock slew at the leaves of the gated trees",
which releases 1.0 and 1.1 keep, ``make clock-report`` gives ``clk`` an
insertion delay of 248 to 328 ps at SS (mean 293 ps) and 151 to 220 ps at FF
(mean 186 ps) across its 6,358 registers, and the arrays are clocked between
13 ps before and 37 ps after that mean at SS. The port registers lie within
39.2 ps of their mean at SS, 33.5 ps at TT and 30.4 ps at FF in that run's
sign-off.

Scan
----

``scan_en`` selects shift in every scan flop and opens every clock gate.
``scan_in[7:0]`` and ``scan_out[7:0]`` are the eight ``clk`` chains and
``scan_in[8]`` and ``scan_out[8]`` the ``pclk`` chain. The chains are stitched
by placement and stitched again in the order of the built clock tree, so the
order of the flops on a chain is set by the layout and is published only in
the netlist. On the layout of releases 1.1 and 1.2 each ``clk`` chain held
794 or 795 flops and the ``pclk`` chain 240. Release 2.0 also puts the five
flops that hold the core off at power-on on the ``clk`` chains. In mode ``func``
the chip holds ``scan_en`` low.

IR drop
-------

Static drop in the block is held to 2.5 % on ``VDD`` and ``VSS`` and 2 % on
``VDD_SNS``, measured from the bump sites, taken as ideal sources, to the cell
and macro pins. The drop of the package and of any chip-level network above
the bumps adds to this. The chip's own budget must therefore leave the block
its full share below the bumps and hold the drop above them to what remains
of the chip's limit. The final run (record "Clock slew at the leaves of the
gated trees") measured 1.17 % (8.2 mV) on ``VDD`` and 1.60 % (11.2 mV) on
``VSS`` at the workload's 128.4 mW at TT, with each array drawing the power
that the specification gives it on top of its model.

From release 1.2 to 2.0
-----------------------

Release 2.0 has the outline, pins, floorplan, power grid and ``VDD_SNS`` feed
of release 1.2, and its power-on rule. A chip that takes 1.2 changes no pin,
outline, supply or power-on sequence for 2.0. The block is built again from
the RTL with the power-on change folded in, so the chip takes a new netlist,
GDS and timing views, which replace those of 1.2.

Inside the block the three flops that watched ``presetn`` in 1.2 give way to
the reset synchronizer ``u_core_apb_reset`` on ``clk``, a second one,
``u_control.u_apb_reset_sync``, which carries the APB side's reset into
``clk``, and the flop ``u_control.apb_reset_awaited``. Their five flops are
scan flops on the ``clk`` chains. The bound on ``presetn`` that ended at
``u_control.presetn_first`` in 1.2 ends at ``u_core_apb_reset.first`` in 2.0.
It is 1111 ps in ``func`` and 10000 ps in ``shift``, with no hold check, so
that the core sees ``presetn`` within a cycle of ``rst_n`` at power-on, and
the written constraints carry it. The APB side's reset reaches
``u_control.u_apb_reset_sync.first`` under the bound of one ``clk`` period
that the handshakes from ``pclk`` to ``clk`` keep.
