Power-on reset order as an ECO
==============================

Release 1.1 asks the chip's reset controller to hold ``rst_n`` low until
``presetn`` has been low for three ``pclk`` edges. Release 1.2 removes that
rule by a functional change made as an ECO on release 1.1's routed database.
The core watches the raw ``presetn`` pin through three flops on ``clk`` and
takes neither the register-access request nor the reload acknowledge from the
APB side while it sees the pin low. This record covers the review, the tests
on 1.1, the ECO on the database and its sign-off. The tests themselves are in
the record "Power-on in either order".

Review
------

The change's plan was reviewed before the patch was written, from the
interface specification's sections Configuration copies and Resets and the
plan alone. Its findings are rows E1 to E3 of the design review,
section Power-on reset order. E1 found that the release rule must require
``clk`` to run before either reset rises, which the interface specification
now states. E2 asked for the arrivals below. E3 needs no change.

Tests on 1.1
------------

``make eco-tests-released`` applies the change's bench patch alone to the
released sources and runs the change's tests on them. In its run at commit
``e737e4a``, four of the twelve bench runs failed, each with ``rst_n``
released first and a random directory base read back after the power-on.

The four-state check ran in three forms there. On the RTL as written it
passed in both orders, because Icarus takes an unknown condition as false
and the unknown acknowledge from the APB side left the core waiting. On the
RTL as Yosys elaborates it into multiplexers, where an unknown select gives
an unknown result, and on 1.1's synthesized netlist, it passed the 1.1
order and failed with ``rst_n`` first. The ports never opened, and each
ready output was unknown in all 51,812 of its samples. The lines, and a
sweep of the ``miss`` stream over 800 random starts on 1.1 and on the ECO,
are in the record "Power-on in either order".

The change
----------

``eco/reset_order_design.patch`` adds the three flops and two gates to
``pickaxe_control``, ``pickaxe_access_crossing`` and
``pickaxe_reload_crossing``, and the bound from ``presetn`` to the first flop
to both modes' constraints. ``make`` applies it, with the bench patch, to a
copy of the sources under ``build/eco``, so ``rtl/`` and the constraints still
build release 1.0's database. Synthesis of the copy names the flops
``u_control.presetn_first$_DFF_P_`` and so on, with an inverter between
stages, and the ECO uses those names and that structure.

``eco/reset_order.tcl`` starts from the released ``6_final.odb``. It places
three DFFHQNx1, two INVx1 and two OR2x2 cells, all LVT, in runs of filler and
decap cells nearest their targets, between the two crossings' core-side flops.
A site must keep the new cell's M1, V1 and M2 shapes a spacing away from the
wires already over the fill, since a flop carries M2 obstructions. Each OR gate
takes every load of a synchronizer's inverted output but the next scan flop's
SI pin. Each flop's clock pin joins the clk leaf net whose buffer is nearest.
The new flops stay out of the scan chains, because stitching them would rewire
the frozen chains, and none of them is a chain's last stage. The script then
runs ``global_route -start_incremental`` and ``-end_incremental`` around the
edits and destroys the wires of the nets whose pins changed::

   [INFO FLW-0953] u_control.presetn_first$_DFF_P_ clocked from clknet_leaf_13_clock_tap_slice_2_out, whose buffer is 12.9 um away
   [INFO FLW-0953] u_control.presetn_second$_DFF_P_ clocked from clknet_leaf_14_clock_tap_slice_2_out, whose buffer is 5.6 um away
   [INFO FLW-0953] u_control.presetn_third$_DFF_P_ clocked from clknet_leaf_15_clock_tap_slice_2_out, whose buffer is 2.9 um away
   [INFO DPL-0001] Placed 7 filler instances.
   [INFO FLW-0954] 11 fill cells removed, 7 fill cells added: FILLER_421_2254 FILLER_421_2276 ...
   [INFO FLW-0955] 13 nets to route: _00328_ _00341_ clknet_leaf_13_clock_tap_slice_2_out ... net478 u_control.apb_held ...

The router's own incremental mode, ``detailed_route`` after
``-end_incremental``, does not route only those nets on this block. A trial
with ``ECO_ROUTE=router`` at 4 threads assigned tracks to the whole design
and was stopped in its first iteration at 11.5 GB::

   [INFO DRT-0184] Done with 203266 vertical wires in 9 frboxes and 146682 horizontal wires in 6 frboxes.
   [INFO DRT-0186] Done with 22097 vertical wires in 9 frboxes and 44601 horizontal wires in 6 frboxes.
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.

So the script holds every other routed net as fixed shapes for the route, as
the routed-block stage of release 1.0 does (record "Hold repair on the routed
block"). The route of the 13 nets ended with no violation in 4 iterations.

Two faults of the first layouts were found by sign-off and are mended in the
script. The first placed a flop where an M2 wire ran over the fill, and LVS
found two shorts into ``presetn_second`` and ``presetn_third``. The site
choice now keeps the cells off existing wires. The second was two M3
corner-spacing markers (20 nm) between rerouted clock leaf nets and held
nets, which the router cannot see, since it keeps no corner spacing to a held
net's shapes, nor does its checker in the same session. The route is now
checked by ``drt::check_drc`` in a session of its own, where every net is
regular, and any short or spacing marker between the change and another
shape sends the change through again from the released database with a
blockage of 0.1 um around each marker. On the final layout the first check
found none::

   [INFO FLW-0962] 0 markers that the change made:
   [INFO FLW-0958] changed: worst setup slack 10.7 ps, worst hold slack 4.3 ps

A repair of the marked nets in a fresh session, without the global router's
incremental state, was tried and dropped. There the detailed router reported
166,723 violations at 30 % of its first iteration and 23 GB, and it was
stopped. ``make eco`` writes the database and its stream with the flow's
final report and ``do-gds`` under the variant ``slots6_reset_order``.

Crossing timing (review item E2)
--------------------------------

``make eco-arrivals`` times the paths with propagated clocks and no
exception. The APB side's reset values reach the core's first synchronizer
stages at most 272 ps after ``presetn`` reaches the change's first flop at SS,
against one ``clk`` period less setup, so the third flop holds the core off
with about 800 ps to spare::

   [INFO FLW-0961] slow corner: presetn at the change's first flop 43.8 ps, APB acknowledge at its first stage 255.0 ps, APB request at its first stage 316.1 ps
   [INFO FLW-0961] fast corner: presetn at the change's first flop 24.8 ps, APB acknowledge at its first stage 145.5 ps, APB request at its first stage 174.4 ps

Sign-off
--------

``signoff run signoff/pickaxe_mmu_reset_order.toml`` on the ECO's database,
with the change's synthesized netlist as ``files.synth``, ended ``SIGNOFF
OPEN`` with 29 checks passing and one open. This was the development run on
the sources of commit ``fbb6f5e``. Its ``record`` check found no figures of
this configuration in ``runs/signoff.csv``, wrote them there without
comparing and counted as not applicable. The release runs of the record
"Release 1.2" compare those figures and count 30 passed. The frozen check
and the goals, set from the plan before the run, read::

   PASS  frozen       5 of 5 items passed
   goals cells_added | 7 (at most 7)
   goals cells_removed | 0 (at most 0)
   goals cells_moved | 0 (at most 0)
   goals nets_rerouted | 13 (at most 16)

Fill cells are not counted as cells by the check. The first goals allowed 21
cells added and removed, counting the fill put back, and were tightened to
the plan's seven cells once the first run showed that fill is not counted.

The open item is equivalence. Synthesis of the patched RTL rebuilt the whole
flat design, 122 cells fewer than release 1.0's netlist, and the XOR tree of
``u_translate.u_install.tag_codeword[0]`` came out in another shape. Sign-off
stops ABC at 50,000 conflicts a point and leaves that register undecided::

   OPEN  equiv        5 of 6 items passed
         error registers: 1 of 6601 registers' next states are undecided: u_translate.u_install.tag_codeword[0]

The miter that sign-off left is unsatisfiable after 260,905 conflicts (ABC
``&sat -C 2000000``, 3 s). The unpatched RTL, copied to
``build/eco/unpatched`` and synthesized by the flow's script in a work folder
of its own, gave release 1.0's netlist but for the source paths in its
attributes, so the copy's place does not move synthesis and the patch
itself reshapes it. Two later runs of the equivalence check alone, with the
same sign-off 1.6d on the development run's database, left the same register
undecided, after 161 s and 193 s. The row stands in ``signoff/pending`` with
a reason starting 'tool:', and ``scripts/check_register_cone.py`` stands in
for it in ``make signoff``. It takes each register that sign-off's list of
undecided points names, builds its next-state cone in both netlists back to
flops, macros and ports, and proves the two equal with ABC's ``iprove`` and no
conflict limit::

   u_translate.u_install.tag_codeword[0]: 494 and 381 cells, 318 cone inputs, UNSATISFIABLE  Time =     1.63 sec
   REGISTER CONE PASS: 1 registers

On a copy of the final netlist with the AND gate in front of that register's
D pin changed to an OR, the check failed (``SATISFIABLE``). An XNOR in place
of one XOR inside the tree did not fail it, because that gate feeds the tree
twice and the two inversions cancel.

The sign-off run's ``rtl`` check, the final netlist against the patched RTL,
passed, as did gate-level simulation of both netlists, crossings with the new
three-stage synchronizer, routing, DRC and LVS. ``make signoff``'s own checks
of the ECO's database all passed: the routed-block check (11 of 11), the
``VDD_SNS`` drop (0.075 %), both walkers, the scan flush through all nine
chains (6,598 flops, the new flops being out of the chains), the four-state
check on the patched RTL, its synthesized netlist and the final netlist in
both orders, and the register cone check.

Before and after
----------------

Release 1.1 from its release run, the ECO from its sign-off run. Hold cells
are the instances named ``hold`` and a number in the final netlist.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - ECO
   * - setup slack SS, FF
     - +8.3, +226.6 ps
     - +9.7, +225.7 ps
   * - hold slack SS, FF
     - +30.1, +4.3 ps
     - +29.7, +4.3 ps
   * - hold cells
     - 1,971
     - 1,971
   * - clock slew at TT
     - 54.1 ps at 6,598 pins
     - 54.1 ps at 6,601 pins
   * - port registers against their mean, SS, TT, FF
     - 39.2, 33.5, 30.4 ps
     - 38.7, 33.0, 30.0 ps
   * - static drop ``VDD``, ``VSS``, ``VDD_SNS``
     - 1.17, 1.60, 0.075 %
     - 1.16, 1.59, 0.075 %
   * - cells in the block, registers
     - 44,961, 6,598
     - 44,968, 6,601
   * - wire length
     - 427,751 um
     - 427,946 um

What went unchecked
-------------------

Equivalence of the one register rests on the project's own check, not on
sign-off. The new flops are not in a scan chain, so a capture test does not
reach them or the two OR gates' second inputs. The ECO's checksums from this
development run are ``6_final.odb`` 34eccd2c45cb281a and ``6_final.gds``
603834ad1c8544b4, and the release run compares them.
