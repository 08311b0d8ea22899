First pass through scan, clock tree and routing
===============================================

The placed design at six walk slots (``3_place.odb``) was taken on with
``make cts`` and ``make route`` (6 threads). Scan chains are stitched in the
clock tree stage's pre-hook (``flow/scan_chains.tcl``), the tree is built with
the arrays' clock pins taken off it and hung on the register tree afterwards
(``flow/clock_tree_setup.tcl``, ``flow/clock_tree_repair.tcl``), and the
repair after the tree reads the functional constraints again with the tree
built. Timing figures below come from sessions of their own with one corner
loaded, the constraints that the flow wrote (``4_cts.sdc``) and placement
parasitics, unless marked otherwise. The array and sensor views are typical
only, so figures on their paths are estimates.

Scan chains
-----------

Every flop is found by its master (SDFH) and given to the chain of its clock
by tracing its clock pin back through the clock gates. The ``clk`` flops are
split into eight strips of equal count by x, each strip going to the chain
whose ports lie in the same order along the north edge, and each strip is
walked down its west half and back up its east half in bands of eight rows.
A synchronizer's first stage is followed on its chain by its own second
stage, and no chain ends on a synchronizer. Each port gets a BUFx2 next to
its pin. All 36 clock gates already had their SE on ``scan_en``.

::

   [INFO FLW-0913] chain 0: 795 flops, u_translate.g_slice\[0\].u_slice.tag_word\[86\]$_SDFF_PN0_ to u_translate.g_slice\[0\].u_slice.tag_word\[93\]$_SDFF_PN0_
   [INFO FLW-0913] chain 8: 240 flops, u_control.u_apb_registers.sensor_interval\[0\]$_SDFFE_PN0P_ to u_control.u_apb_registers.sensor_interval\[3\]$_SDFFE_PN0P_

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops
   * - 0, 1, 3, 4, 5, 7
     - ``clk``
     - 795
   * - 2, 6
     - ``clk``
     - 794
   * - 8
     - ``pclk``
     - 240

``scripts/scan_flush.py`` writes the netlist from a database, simulates it
in Icarus with the kit's RVT models (renamed for the LVT and SLVT cells) and
the project's array and sensor models, holds ``scan_en`` high and shifts
random data into all nine chains. It finds each chain's length from the
delay at which ``scan_out`` repeats ``scan_in``, inverted for an odd length
since every SDFH stage inverts, and fails unless all 6,598 scan flops of the
netlist lie on the chains and the ``clk`` chains differ by at most two. On
``4_cts.odb``, hold buffers included, it passed in about two minutes. A copy
of that netlist with one scan input moved onto its flop's own D net
(``u_translate.u_miss.g_entry[1].u_entry.page[11]``) failed on chain 2 with
exit 1::

   chain 2: no shifted copy of the pattern on scan_out
   FAIL

Clock tree
----------

A trial with the flow's stock clock tree stage, made before this pass and
not recorded apart from this line, clocked the arrays on a macro tree of
their own and, with the SDC read before the tree, repaired against port
budgets from the ideal clock (``l2_req_addr[14]`` at -159 ps). Here the
tree is estimated with ``set_wire_rc -clock -layer M5`` and built from
BUFx12 (LVT), clock nets are routed on M5 to M7, and
``SKIP_CTS_REPAIR_TIMING = 1`` leaves the repair to ``POST_CTS_TCL``. That
hook joins the arrays to the tree, sets ``::clock_tree_built``, sources the
constraints (``FLOW_CONSTRAINTS``), buffers ``scan_en``, repairs setup with
a 10 ps margin and hold with 15 ps, and legalizes.

Three faults were met on the way. First, the 5 ns scan port budgets in the
functional constraints meet a 1.111 ns ``clk``, so once the chains drive
``scan_out`` the repair chased -4,244 ps at ``scan_out[0]``. The hook now
keeps only the hold of the scan ports. Second, a 25 fF array clock pin
hung directly on a register leaf put the arrays about 110 ps after their
registers (433.9 ps against 321.6 ps), so each array now has a BUFx12 of its
own fed from the net above the nearest leaf. That still leaves them late
(402.0 ps against a register mean of 352.1 ps at SS). Third, with its case
analysis removed for hold repair of the shift paths, ``scan_en`` (6,638
pins) was first buffered in global routing's repair, which re-routes after
each buffer and had not finished after ten minutes. It is now buffered after
the tree, where ``repair_design`` put 655 buffers on two nets, ``scan_en``
among them, in 16 s.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - register clock arrival, min / mean / max (ps)
     - 319.4 / 352.1 / 384.7
     - 177.9 / 199.0 / 225.7
   * - ``report_clock_skew`` setup, ``clk`` (ps)
     - 228.7
     - 150.9
   * - port registers (659), worst distance from the mean (ps)
     - 24.5
     - 14.2
   * - worst setup slack (ps)
     - +7.9
     - +263.3
   * - worst hold slack (ps)
     - +20.1
     - +13.2

The skew report's worst pair is a register against a clock gate's clock pin
(388 ps against 189 ps), and the register arrivals spread over 65 ps. Hold
repair added 5,045 buffers (2 % of the area). Of the 3,690 strings of hold
buffers, 3,187 end on a scan input, so most of them pad shift paths where a
chain passes between gated and free branches of the tree.

Global and detailed route
-------------------------

Global routing on M2 to M7, with clock nets on M5 to M7, finished without
overflow, and its repair (10 ps setup and 15 ps hold margins) closed setup
from -56.9 ps. The figures are from the flow's own report, with both corners
loaded and global-routing parasitics. A separate session on ``5_1_grt.odb``
that read the route guides gave a clock 130 ps faster than the flow's and
hold misses that the flow's report doesn't show, so its figures are not used.

::

   [INFO GRT-0096] Final congestion report:
   Total          3271542        736645           22.52%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 515115 um
   [INFO RSZ-0046] Found 653 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 720 hold buffers.
   tns max 0.00
   worst slack max 9.98
   Design area 19119 um^2 56% utilization.

.. list-table::
   :header-rows: 1

   * - figure
     - placed (``3_place.odb``)
     - clock tree (``4_cts.odb``)
     - global route (``5_1_grt.odb``)
   * - WNS / TNS setup at SS (ps)
     - 0 / 0 (ideal clocks)
     - 0 / 0 (worst slack +7.9)
     - 0 / 0 (worst slack +10.0)
   * - hold (ps)
     - not measured
     - +20.1 at SS, +13.2 at FF
     - +14.5, worst of both corners (at FF)
   * - overflow
     - not run
     - not run
     - 0
   * - cell and macro area (um2)
     - 18,273
     - 19,062
     - 19,119
   * - stage run time (min:s)
     - not recorded
     - 5:59
     - 11:05

Detailed routing started right after global routing and was stopped
unfinished, 40 % into its first iteration after about seven minutes. It was
then run again from the same global route with 6 threads (``make route
FLOW_THREADS=6``). Its first iteration took 23 minutes and 20 GB and ended
with 42,576 violations, most of them shorts on M3 and pin-access rechecks on
M2, while M7 carried only 4,157 um of the 420,845 um of wire::

   [INFO DRT-0199]   Number of violations = 42576.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Metal Spacing       44    372      0   2400      0    189      0   1086      0   1331      0    495
   Recheck              7   8620      0   4443      0    633      0    121      0     40      0      1
   Short                0   1398     44  12308     11    225     33    149      8    186     56    158
   eolKeepOut           0   4521      0    586      0    345      0    139      0    265      0     55

The run did not finish its optimization iterations, so there is no DRC
count, no ``5_route.odb`` and no GDS from this pass. The counts point at the
lower layers: global routing's layer adjustments leave M2 and M3 crowded
and the upper layers idle, so the next run lowers the usable capacity of M2
and M3 and raises that of M5 to M7 before routing again, judged first at
global route by the layers' usage.

Not checked
-----------

The functional constraints still time the scan ports against ``clk`` with
the 5 ns shift budget. With the chains stitched, a session with the committed constraints read
-4,248 ps at SS at ``scan_out`` (on the second clock tree database of this
pass, before ``scan_en`` was buffered), so those ports need their own
treatment in the functional constraints before sign-off. The shift mode was not timed. The arrays are
still clocked about 50 ps after the register mean at SS, and the setup skew
of 229 ps between a register and a clock gate's pin was not looked into.
Detailed routing, DRC, antennas, IR drop, GDS and ``signoff run`` on the
routed design were not reached. The flush was run on ``4_cts.odb``, not on
a routed netlist.
