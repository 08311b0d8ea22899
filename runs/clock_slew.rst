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
(80.5, 97.2) um and drove two registers at y 83 and two at y 42, beside the
data arrays of slices 0 and 1. Its sibling at (80.7, 81.8) drove registers
at y 25 to 41. Four other leaves of the same first-level branch stood at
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

Build and sign-off
------------------

``make signoff`` in ``/work/main`` at commit ``9f743dc`` ran the flow from
synthesis in the variant ``slots6``, its own default. Synthesis and placement
gave the closing layout's placed database bit for bit. Detailed routing
converged in six iterations (13,547, 1,889, 1,252, 20, 4, 0 violations) in
52 minutes. On the extracted wires the routed block missed setup by 4.2 ps
and held +4.3 ps. The routed-block stage found no register clock pin over
60 ps and one data pin over its limit, made 25 threshold swaps for setup and
routed no net::

   [INFO FLW-0941] routed: worst setup slack -4.2 ps, worst hold slack 4.3 ps
   [INFO FLW-0950] 0 drivers of register clock pins over 60 ps
   [INFO FLW-0948] 1 drivers of pins over their slew limits, 1 swapped to their fastest flavour
   [INFO FLW-0949] 25 threshold swaps for setup: worst setup slack 7.8 ps
   [INFO FLW-0944] 0 nets to route:

Sign-off then failed only on the two pending clock slew rows, because
nothing failed under them::

   FAIL  clocks       16 of 18 items passed, 403 s
           fail pending/slew/func/TT: nothing fails under the pending row pickaxe_mmu:clocks:slew/func/TT: remove the row

Every own check of ``make signoff`` passed. Commit ``e4e7154`` took the rows
off, and ``signoff run signoff/pickaxe_mmu.toml -j 6 --record`` on the same
database recorded ``runs/signoff.csv``::

   SIGNOFF PASS pickaxe_mmu: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - closing layout
     - final layout
   * - clock slew at TT, worst pin
     - 71.5 ps, 7 pins over 60
     - 54.1 ps (``u_walker_b`` slot 1), none over
   * - setup worst slack, SS / TT / FF
     - +4.3 / +139.7 / +210.7 ps
     - +8.3 / +164.9 / +226.6 ps
   * - hold worst slack, SS / TT / FF
     - +32.6 / +18.1 / +0.8 ps
     - +30.1 / +19.0 / +4.3 ps
   * - port registers from their mean, SS / TT / FF (sign-off)
     - 31.5 / 26.5 / 23.6 ps
     - 39.2 / 33.5 / 30.4 ps, against 55.6
   * - clk insertion at SS, mean and spread (``make clock-report``)
     - 296.5 ps, 77.3 ps
     - 292.7 ps, 79.9 ps
   * - clk insertion at FF, mean and spread
     - 189.2 ps, 66.6 ps
     - 185.9 ps, 69.7 ps
   * - arrays against the register mean, SS / FF
     - -11.9 to +42.2 / -7.2 to +30.7 ps
     - -13.4 to +36.8 / -8.6 to +27.3 ps
   * - worst data slew, SS
     - not recorded
     - 317.5 ps against 320
   * - static drop ``VDD`` / ``VSS`` / ``VDD_SNS``
     - 1.16 / 1.60 / 0.075 %
     - 1.17 / 1.60 / 0.075 %
   * - cells in the final block, SLVT share
     - 44,910, 12.4 %
     - 44,961, 12.4 %
   * - power at TT
     - 128.3 mW
     - 128.4 mW

What failed or went unchecked
-----------------------------

The port registers moved 4 to 8 ps further from their mean at every corner,
since the regrouping changes the leaves' loads. They keep 16 ps to the limit.
The worst data slew at SS lies 2.5 ps under the Liberty limit.

The regrouping was judged on OpenROAD's slews at the tree stage and global
route, which read differently from sign-off's on the routed block (84.8 ps at
global route against under 60 at sign-off on the same ``u_install`` pins), so
the routed figures above are the ones that count. No layout with the
regrouping and the tree builder's own cluster settings changed was built, and
the cluster diameter that the closing record proposed was not tried.
