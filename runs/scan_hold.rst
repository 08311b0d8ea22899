Scan chain order and hold buffers after the clock tree
======================================================

Pickaxe-MMU's 6,598 scan flops are SDFH flops on nine chains, eight on
``clk`` and one on ``pclk``. The chains are stitched by location before the
clock tree is built, and the repair after the tree reads the functional
constraints with ``scan_en`` free, so that the shift paths are held as well.
It repairs hold to a 15 ps margin at SS and FF. On the placed database of the
final layout of the record "Routing to GDS and the first whole sign-off run"
this repair inserted 5,394 hold buffers with the tree builder's own tree and
5,028 with the designed ``clk`` trunk, against 4,008 and 3,832 endpoints
below the margin. This record finds why and changes the chain
order. All runs used 4 threads and the same placed database.

Cause
-----

A shift path runs from one flop's QN straight to the next flop's SI. At FF
the SDFHx1 clock to QN is about 30 ps and the SI hold about 5 ps, so with the
8 ps hold uncertainty two flops on one leaf keep about 18 ps of hold slack.
That is 3 ps above the repair margin. Any later clock at the capturing flop
uses this up, whether it is skew between leaves or the 5 % early and late
derate on the clock path below the last buffer that both flops share.

The stitching orders the flops by place in bands of eight rows, and it runs
before any tree exists. After the tree, 4,069 of the 6,589 neighbour pairs sat
on different leaves. The table gives the hold slack of each pair's SI before
hold repair, worst of the two corners, by the level at which the two clock
paths part.

.. list-table::
   :header-rows: 1

   * - clock paths part
     - pairs
     - below 15 ps
     - below 0 ps
   * - same leaf
     - 2,520
     - 16
     - 0
   * - sibling leaves
     - 1,053
     - 565
     - 0
   * - two levels above the leaf
     - 204
     - 100
     - 9
   * - three or more levels above the leaf
     - 2,812
     - 2,429
     - 891

Of the last group, 740 pairs join the register tree to the tree of a gated
clock. These part at the ``clk`` pin, so no common path is credited. At FF
most flops on the gated trees are clocked between 186 and 200 ps, and most on
the register tree between 205 and 219 ps (early arrivals, tenth to ninetieth
percentile). The worst such path at FF ran from
``u_translate.u_miss.g_entry[5].u_entry.waiting_offset[15]`` (clocked at
184.3 ps) to the SI of ``u_translate.merge_va[9]`` (237.1 ps with the late
derate) and missed by 35.9 ps. At FF, 3,117 of the 4,008 endpoints below the
margin were scan inputs, and in the repaired database 4,638 of the 5,379 hold
cells fed a scan input, 4,293 of them nothing else.

Fix
---

``flow/scan_order.tcl`` stitches each chain again once the tree is built.
``flow/clock_tree_repair.tcl`` sources it after the constraints are read with
``scan_en`` free and before the repair. Each chain keeps its flops, its ports
and port buffers, its first and last unit and the pairing of each
synchronizer's two stages, so chain lengths do not change. Leaves and
branches are found by tracing every flop's clock pin back through buffers and
gates to its source, which holds for any tree above the leaves. The chain
then takes the units of one leaf together, nearest first, and the leaves of
one branch together. Within a branch the branches and leaves go from the
latest mean clock arrival to the earliest, so that a neighbour on another
leaf is mostly clocked no later than the flop that feeds it. The branches
that hold the chain's first and last units go first and last. The hook stops
the flow if a chain does not run from its input buffer to its output buffer,
or if the new order loses a flop.

The stitching stays as it is, since it cannot know the leaves before the tree
is built.

Results
-------

Each pair of runs is the whole tree stage (``do-4_1_cts``) from the same
placed database, without and with the new order. The figures after the stage
use its own constraints with ``scan_en`` free and placement parasitics. The
hold cells are those that the repair named ``hold``, counted in the database.

.. list-table::
   :header-rows: 1

   * - figure
     - tree builder's tree, before
     - tree builder's tree, after
     - designed trunk, before
     - designed trunk, after
   * - neighbours on different leaves
     - 4,069
     - 956
     - 4,071
     - 949
   * - scan inputs below 15 ps before hold repair, FF / SS
     - 3,117 / 1,052
     - 230 / 19
     - 2,967 / 612
     - 215 / 14
   * - endpoints with hold violations (RSZ-0046)
     - 4,008
     - 1,086
     - 3,832
     - 1,067
   * - hold buffers inserted (RSZ-0032)
     - 5,394
     - 1,186
     - 5,028
     - 1,331
   * - hold cells feeding a scan input
     - 4,638
     - 283
     - 4,114
     - 274
   * - instances after the stage
     - 54,692
     - 50,486
     - 54,328
     - 50,631
   * - worst setup slack, SS / FF (ps)
     - +10.8 / +244.1
     - +10.1 / +244.1
     - +10.2 / +234.9
     - +10.0 / +234.9
   * - worst hold slack, SS / FF (ps)
     - +30.8 / +13.2
     - +36.3 / +12.6
     - +29.7 / +13.8
     - +35.2 / +15.0
   * - scan wiring, flop to flop (mm)
     - 11.9
     - 29.1
     - 11.9
     - 28.5

The run without the new order reproduced the trunk's count of 5,028 from the
tree stage run above. In the shift mode's constraints the database
with the tree builder's tree kept a worst hold slack of +13.3 ps at FF and
+36.3 ps at SS after the new order, against +14.1 ps and +35.0 ps before.
``scripts/scan_flush.py`` on both reordered databases found every chain at its
former length (795 flops on six chains, 794 on two, 240 on the ``pclk``
chain) and passed.

With the arrays' clock fed two levels above the leaf and a 20 ps port hold
margin, on the tree builder's tree, the repair inserted 4,693 hold buffers
with the old order and 732 with the new one.

What remains and what was not checked
-------------------------------------

The hold cells left are now mostly functional. The counts below come from
one of the reordered runs, and which one was not noted. Of the 695 array
inputs below the margin, 630 are written from ``u_translate.u_install`` on
its gated clock, which at FF runs a median 26 ps ahead of the arrays'
clocks, against the arrays' 50 ps hold. Of the 161 flop data inputs, 80 come
from ports held against the mean clock arrival. The chain order changes
neither.

Scan wiring between placed flops grows from 11.9 to about 29 mm, and the
longest hop from 34 to 122 um. Two such nets took a buffer in the repair of
long wires. A nearest-first walk improved by reversing stretches within a
leaf shortened the wiring by only 3 %, and was left out. Chains keep their
members, so a leaf that straddles two chains' strips is split between them.
The order uses each leaf's mean early arrival at FF and no model of the
derate, which leaves about 230 scan inputs below the margin.

No global or detailed route, extraction or sign-off run was made on the
reordered databases, so the routing cost of the longer scan wiring and the
hold after extraction are unchecked. The flush is a zero-delay simulation and
says nothing about timing.
