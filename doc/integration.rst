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

The views are built from the repository by ``make views``, a target that the
flow adds, with the ``WALK_SLOTS`` value that the ID register reports.
None has been built yet.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - view
     - content
   * - GDS
     - The routed block with the arrays and the sensor as placed macros.
   * - LEF abstract
     - Outline, pins on M4 to M7, obstructions on M1 to M7, power pins on M8
       and M9 including ``VDD_SNS``.
   * - Liberty
     - Timing models at SS, TT and FF, extracted from the routed block.
   * - netlist
     - The final Verilog netlist, walkers as separate instances.
   * - SPEF
     - Parasitics of the routed block.
   * - SDC
     - One constraint file for each mode, ``func`` and ``shift``.

The array timing inside the Liberty views rests on the fakeram models, which
exist only at the typical corner, so the SS and FF views are estimates for the
array paths.

The sensor views travel with the block because the block's netlist and GDS
instantiate ``td_sensor`` as a black box. They are a LEF abstract of the
12 x 12 um macro, Liberty models at SS, TT and FF written from the sensor's
data (60 ps setup and 20 ps hold at its inputs, outputs valid 250 ps after
the clock, 1 fF per pin), a behavioural model for simulation, and an empty
stub with the same pins for tools that need the cell defined. The behavioural
model reads its readings from the bench-side package ``td_sensor_stimulus``.

Sensor supply
-------------

The sensor runs on ``VDD_SNS``, a quiet supply at core voltage with its own
bump. The bump sites of the block lie on a 40 um pitch for each net, and the
``VDD_SNS`` bump takes the place of the ``VDD`` site over the sensor's own M9
strap, about 13 um north of the block center. The chip's bump lattice must be
aligned on that site. From it, dedicated M8 and M9 straps run down to the
sensor, which sits in the gap between the array rows just north of the center.
The main ``VDD`` and ``VSS`` grid is cut around these straps, so no other
current shares them. The feed points given to sign-off are in
``signoff/power_sources.toml``, written from the final layout by
``scripts/power_sources.py``. The
sensor returns its current on the main ``VSS``.

The budget is 2 % static drop at the sensor's 0.5 mW. At the 0.7 V of the
typical corner that is 14 mV at about 0.71 mA, so the path from the bump to
the sensor's supply pins may have at most about 20 ohm. The package must bring
``VDD_SNS`` to that bump from a source separate from the core's ``VDD``, at
the same voltage.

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

Scan
----

``scan_en`` selects shift in every scan flop and opens every clock gate.
``scan_in[7:0]`` and ``scan_out[7:0]`` are the eight ``clk`` chains and
``scan_in[8]`` and ``scan_out[8]`` the ``pclk`` chain. The chains are stitched
in placement order. In mode ``func`` the chip holds ``scan_en`` low.

IR drop
-------

Static drop in the block is held to 2.5 % on ``VDD`` and ``VSS`` and 2 % on
``VDD_SNS``, measured from the bump sites, taken as ideal sources, to the cell
and macro pins. The drop of the package and of any chip-level network above
the bumps adds to this. The chip's own budget must therefore leave the block
its full share below the bumps and hold the drop above them to what remains
of the chip's limit.
