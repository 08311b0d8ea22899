Clock leaves beside the arrays
==============================

The repairs build missed clock slew at TT, 107.5 ps against 60 on 107
register clock pins of the miss entries. This record finds the cause in the
tree stage, changes the stage, and builds the block again from the repairs
build's placed database. Every flow run used 8 threads.

Cause
-----

Each miss entry's gated clock has its own H-tree. For entries 0, 1, 3, 4 and
5 the regions of the two leaves south of slice 1's data array lay over the
array, and the tree builder legalised both leaves at x 83 um, east of it,
while their registers stand at x 38 to 85 um and y 22 to 45 um, in the
channel under slices 0 and 1. The regrouping of far registers moves a
register only to a nearer leaf of its own tree, and every leaf of those
regions stood at the same place, so the leaves kept reaching 57 to 67 um. On
the repairs build each drove 15 to 24 registers, and the farthest pins read
94.5 ps at TT on placement parasitics and 107.5 ps at sign-off.

Fix
---

``flow/clock_tree_repair.tcl`` now moves a leaf onto the register of its own
from which its farthest register is nearest, when that shortens its reach by
10 um. It does so before the regrouping and again after it, and the stage's
final detailed placement legalises the leaf there (commit ``f0bec2f``).

Build
-----

A clone of commit ``f0bec2f`` in the folder of the repairs build reused that
build's stages up to placement, whose keys were unchanged, and ran the tree
stage, global and detailed routing, the routed-block stage and the GDS. This
is the leaf-centring build::

   [INFO FLW-0925] 64 leaves moved among their registers before regrouping, the longest reach before 90.5 um
   [INFO FLW-0924] 110 registers moved to a nearer leaf of their tree, longest leaf reach 59.8 um before, 41.6 um after
   [INFO FLW-0926] 2 leaves moved among their registers after regrouping, the longest reach before 25.8 um
   [INFO RSZ-0032] Inserted 1684 hold buffers.

Global routing ended without overflow, and detailed routing with no
violation after 46 minutes. The routed-block stage read setup at -12.6 ps,
took it to +16.1 ps by 14 threshold swaps, and routed no net::

   [INFO FLW-0950] 0 drivers of register clock pins over 60 ps
   [INFO FLW-0948] 2 drivers of pins over their slew limits, 1 swapped to their fastest flavour
   [INFO FLW-0952] extracted after the repair: slowest register clock pin 39.3 ps at u_control.u_apb_registers.apb_base[16]$_SDFFE_PN0P_/CLK

The first sign-off run on its final database passed the clocks check and
failed electrical on one data net::

   fail slew/func/FF: 5 pins over; worst clone10308/A 0.3256 ns (at most 0.32), u_walk.u_walker_b/_14092_/A1 0.3216 ns (at most 0.32)

With that miss in ``signoff/pending``, ``signoff run --record`` on the same
final database, stream and synthesized netlist, copied into a clean clone of
commit ``f0bec2f``, wrote ``runs/signoff.csv``::

   SIGNOFF OPEN pickaxe_mmu (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, levels, faults, record

The routed check, the ``VDD_SNS`` drop check (0.075 %) and the walker check
passed on it.

.. list-table::
   :header-rows: 1

   * - figure
     - repairs build
     - leaf-centring build
   * - longest leaf reach after regrouping
     - 66.9 um
     - 41.6 um
   * - worst register clock slew at TT, placement parasitics
     - 94.5 ps, 250 pins over 45
     - 39.3 ps, none over 45
   * - clock slew at TT (sign-off)
     - 107.5 ps, 107 pins over 60
     - 32.8 ps, none over
   * - hold buffers after the tree, in global routing
     - 1,730, 99
     - 1,684, 90
   * - setup worst slack, SS / TT / FF
     - +18.0 / +127.2 / +185.0 ps
     - +15.2 / +131.0 / +192.5 ps
   * - hold worst slack, SS / TT / FF
     - +25.1 / +12.6 / +1.6 ps
     - +24.6 / +12.8 / +2.2 ps
   * - port registers against their mean
     - 39.0 ps
     - 33.3 ps
   * - clock skew (sign-off)
     - 79.7 ps
     - 76.5 ps
   * - worst data slew at FF
     - under 320 ps
     - 325.6 ps on 5 pins (a miss)
   * - placed cells, utilization
     - 44,605, 53.1 %
     - 44,559, 53.1 %
   * - static drop, worse rail
     - 1.60 %
     - 1.60 %
   * - scan wiring, flop to flop
     - not measured
     - 28.6 mm in 9 chains of 6,620 flops

The new miss
------------

The failing pins lie on ``u_walk.u_walker_b/net5698``, driven by a BUFx10
in SLVT at (65.6, 29.4) um, with 54 loads reaching 77 um to a clone of the
timing repair at (122.3, 8.4) um. On the same database its worst pin read
169 ps at FF on placement parasitics and 226 ps on global-routing
parasitics, against 325.6 ps once routed. Four more nets of 47 to 69 loads
read 251 to 280 ps at FF. The routed-block stage's flavour swap cannot help a
driver already in SLVT.

A trial that ran ``repair_design`` in the routed-block stage on the
extracted wires placed a BUFx16f beside the driver, routed 12 nets, read
330.7 ps at the same pin and left four corner-spacing markers against held
nets. It was not kept.

A second trial splits each net of 32 or more loads that reaches over 60 um
from its driver in the tree stage, moving the farther half of its loads
behind a buffer placed among them. In the tree stage it split six nets, the
failing one among them, with 1,684 hold buffers and setup at +10.3 ps after
the stage's repair. Its routed build had not finished when this record was
written, and the change is not on main.

Outline and pins against release 1.2
------------------------------------

A clean clone of ``e737e4a`` built release 1.2 again with ``make gds`` and
its views' LEF target, at 8 threads, with release 1.2's checksums:
29699350ca5154d2 for the released database, a6e6b825d919c93e for its
netlist, 487fafbbb4418bad for its stream, and 34eccd2c45cb281a and
603834ad1c8544b4 for the ECO's database and stream. Its abstract, from the
ECO's database as release 1.2 hands off, against the abstract written by
``flow/views_abstract.tcl`` from the leaf-centring build::

   SIZE 240.732 BY 150.66 and 240.732 BY 150.66, 718 and 718 pins compared
   LEF COMPARE PASS: outline and every pin section equal

``make scan-wiring`` on release 1.2's ECO database gave 9 chains of 6,598
flops and 28.3 mm of flop-to-flop wiring, against 6,620 flops and 28.6 mm
on the leaf-centring build.

What failed or went unchecked
-----------------------------

The leaf-centring build fails sign-off's electrical check on the one net
above, which stands in ``signoff/pending``. The scan flush and the
four-state checks of ``make signoff`` were not run on it, and neither were
``make views``, ``signoff run --release`` and the checksums. Its recorded
sign-off run read files copied into a clean clone, not a ``make signoff``
from an empty ``build/``.
