Clock slew at the leaves of the gated trees
===========================================

The closing layout's whole sign-off run missed one class, clock slew at TT:
71.5 ps against 60 at seven flops of ``u_translate.u_miss.g_entry[2]``. This
record finds the cause in the built tree, changes the tree stage and the
routed-block stage, and builds the final layout from a clean checkout with
``make signoff`` in the flow's own variant. Every flow run used 8 threads
unless the text names another count.

Cause
-----

Each miss entry's registers hang on its clock gate, and the tree builder
builds an H-tree below the gate. Entry 2's 113 registers span x 37 to 173 um
and y 25 to 94 um, across two slices, so most of the H-tree's fourth-level
regions lie over arrays. The builder places a leaf buffer at its region and
legalises it beside the array, but keeps the registers of the region on it.
On the closing layout the leaf ``clkbuf_4_5__f_`` of entry 2 stood at
(80.5, 97.2) um and drove two registers at y 83 and two at y 42, behind the
data arrays of slices 0 and 1. Its sibling at (80.7, 81.8) drove registers
at y 25 to 41. The tree's other leaves, a level up the same branch, stood at
y 33 to 37 among those registers.

Read on the routed closing database, 171 of the 965 clock nets had a pin more
than 30 um from its driver. The farthest were entry 2's and entry 3's two
leaves at 67 to 77 um.

Fix
---

``flow/clock_tree_repair.tcl`` now regroups the leaves once the tree is
built, before the arrays' clock buffers are added. It takes every buffer that
the tree builder made and that drives no other tree buffer as a leaf, and
groups the leaves by the tree they belong to and their count of buffers from
its root. A register more than 30 um from its leaf moves to the nearest leaf
of its group, if that one is at least 10 um nearer and drives fewer than 24
pins. A leaf left without pins is removed. Leaves of one group have the same
number of buffers above them, so a moved register keeps its depth, and the
repair of the tree stage then balances what is left.

The routed-block stage read the clock-pin limit through
``report_check_types``, which listed none of the seven pins. It now reads each
register clock pin's slew at the slow corner on the extracted wires and gives
the drivers of pins over 60 ps their fastest flavour. The failing pin read
75.8 ps there where sign-off's TT figure was 71.5, so 60 ps stands for about
57 ps at sign-off.

Results at the tree and global route
------------------------------------

Both columns start from the same placed database, whose checksum the new
build reproduced. Clock slews are OpenROAD's at SS with placement or
global-routing parasitics, read at every register clock pin.

.. list-table::
   :header-rows: 1

   * - figure
     - closing layout
     - regrouped leaves
   * - registers moved to a nearer leaf (FLW-0924)
     - none
     - 171
   * - longest reach from a leaf to its register
     - 77.7 um
     - 53.8 um
   * - slew at ``g_entry[2].u_entry.waiting_offset[23]``, placement
     - 55.9 ps
     - 28.4 ps
   * - the same pin, global route
     - 65.3 ps
     - 31.4 ps
   * - worst register clock slew, global route
     - 84.8 ps (``u_install``)
     - 72.2 ps (``u_walker_b`` slot 3)
   * - register clock pins over 55 ps, global route
     - 51
     - 48
   * - hold buffers after the tree (RSZ-0032)
     - 1,025
     - 1,050
   * - hold buffers in global route
     - 152
     - 140
   * - worst setup slack after global route
     - +10.2 ps
     - +10.1 ps
   * - global-route overflow
     - 0
     - 0
