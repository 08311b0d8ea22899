Runs
====

Each row is one run that decided something. Timing is at the SS corner
(0.63 V, 100 C) with 5 % OCV and 30 ps setup uncertainty, ideal clocks,
placement parasitics. Area is the core area. Hold, overflow and DRC are not
measured before routing. From the clock tree on, clocks are propagated, and
global route's row uses the global-routing parasitics of the flow's own report.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WALK_SLOTS
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - trial synthesis, 2 to 6 slots
     - synthesis
     - 2 to 6
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - cell area 15,954 to 17,333
     - "Trial synthesis and the choice of WALK_SLOTS"
   * - placement, repair without margin
     - detailed placement
     - 6
     - -2.1
     - -3.8
     - not run
     - not run
     - not run
     - not recorded
     - "Placement at WALK_SLOTS 6"
   * - placement, repair with 20 ps margin
     - detailed placement
     - 6
     - 0 (worst slack +15.2)
     - 0
     - not run
     - not run
     - not run
     - 33,894
     - "Placement at WALK_SLOTS 6"
   * - scan chains, clock tree and repair
     - clock tree
     - 6
     - 0 (worst slack +7.9)
     - 0
     - +20.1 at SS, +13.2 at FF
     - not run
     - not run
     - 33,894
     - "First pass through scan, clock tree and routing"
   * - global route and repair
     - global route
     - 6
     - 0 (worst slack +10.0)
     - 0
     - +14.5, worst of SS and FF
     - 0
     - not run
     - 33,894
     - "First pass through scan, clock tree and routing"
   * - detailed route, first iteration
     - detailed route, unfinished
     - 6
     - not timed
     - not timed
     - not timed
     - 0
     - 42,576 after the first iteration
     - 33,894
     - "First pass through scan, clock tree and routing"
   * - two-cut via stacks, same clock tree database
     - detailed route, first iteration
     - 6
     - not timed
     - not timed
     - not timed
     - 0
     - 13,594 after the first iteration
     - 33,894
     - "Routing to GDS and the first whole sign-off run"
   * - first layout: outline for the finished block, stock clock tree
     - GDS, whole sign-off run
     - 6
     - 0 (worst slack +20.8)
     - 0
     - -1.46 at FF, one endpoint
     - 0
     - 0 (router and deck)
     - 35,428
     - "Routing to GDS and the first whole sign-off run"
   * - second layout: wider M9, denser M8, M8 over the arrays, designed trunk
     - detailed route, stopped
     - 6
     - not timed
     - not timed
     - not timed
     - 0
     - 88 after seven iterations
     - 35,428
     - "Routing to GDS and the first whole sign-off run"
   * - final layout: the first, with the routed-block repair (no swap)
     - GDS, whole sign-off run recorded
     - 6
     - 0 (worst slack +20.8)
     - 0
     - -1.46 at FF, one endpoint
     - 0
     - 0 (router and deck)
     - 35,428
     - "Routing to GDS and the first whole sign-off run"
   * - power grid trials on the first layout's routed block
     - sign-off power and drop only
     - 6
     - not timed
     - not timed
     - not timed
     - not run
     - deck's M7 to M9 rules clean on the final grid
     - 35,428
     - "Power grid across the array field"
   * - scan chains stitched in tree order, designed trunk
     - clock tree
     - 6
     - 0 (worst slack +10.0)
     - 0
     - +15.0 at FF; 1,331 hold buffers (5,028 before)
     - not run
     - not run
     - not recorded
     - "Scan chain order and hold buffers after the clock tree"
   * - routed-block ECO on the first layout
     - GDS, sign-off slack, routing, drc and lvs
     - 6
     - 0 (worst slack +20.8)
     - 0
     - +8.95 at FF (-1.46 before)
     - 0
     - 0 (router and deck)
     - 35,428
     - "Hold repair on the routed block"
   * - closing layout, first route: trunk at double width
     - detailed route, stopped
     - 6
     - not timed
     - not timed
     - not timed
     - 0
     - 51 M5 rect-only, unchanged over the last three of eleven iterations
     - not recorded
     - "Closing run: grid across the arrays, designed trunk, tree-ordered scan and ECO"
   * - closing layout
     - GDS, whole sign-off run recorded
     - 6
     - 0 (worst slack +4.3)
     - 0
     - +0.8 at FF
     - 0
     - 0 (router and deck)
     - 35,428
     - "Closing run: grid across the arrays, designed trunk, tree-ordered scan and ECO"
   * - leaves regrouped after the tree, closing layout's placed database
     - global route (4 threads)
     - 6
     - 0 (worst slack +10.1)
     - 0
     - 1,050 hold buffers after the tree, 140 in global route
     - 0
     - not run
     - 35,428
     - "Clock slew at the leaves of the gated trees"
   * - final layout, ``make signoff`` from synthesis
     - GDS, whole sign-off run recorded, ``SIGNOFF PASS``
     - 6
     - 0 (worst slack +8.3)
     - 0
     - +4.3 at FF
     - 0
     - 0 (router and deck)
     - 35,428
     - "Clock slew at the leaves of the gated trees"
   * - release 1.0, ``make signoff`` on a clean clone, then ``--release``
     - GDS, whole sign-off run and release run, ``SIGNOFF PASS``
     - 6
     - 0 (worst slack +8.3)
     - 0
     - +4.3 at FF
     - 0
     - 0 (router and deck)
     - 35,428
     - "Release 1.0"
   * - release 1.1, ``make signoff`` on a clean clone, then ``--release``
       and ``make views``
     - GDS, whole sign-off run, release run and views, ``SIGNOFF PASS``
     - 6
     - 0 (worst slack +8.3)
     - 0
     - +4.3 at FF
     - 0
     - 0 (router and deck)
     - 35,428
     - "Release 1.1"
   * - single-bit errors in data words, ``make function``
     - function group, mutants 30 of 30 and 20 of 20
     - 6
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - not measured
     - "Single-bit errors in data words"
   * - power-on in either order, release 1.1 and the 1.2 ECO
     - bench, four-state check and gatesim of the synthesized netlist
     - 6
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - cell area 17,346 (1.1) and 17,326 (ECO)
     - "Power-on in either order"
   * - power-on sweep of the ``miss`` stream over 100 random starts at
       eight timelines, on sign-off's bench executables at ``1a1863d``
     - bench, 800 runs each on 1.1 (33 fail) and on the ECO (none fail)
     - 6
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - not measured
     - "Power-on in either order"
   * - release 1.2 ECO on release 1.1's database, ``make eco`` and the
       change's sign-off run
     - GDS, whole sign-off run, ``SIGNOFF OPEN`` (one register undecided
       by equivalence, proved by the own cone check)
     - 6
     - 0 (worst slack +9.7)
     - 0
     - +4.3 at FF
     - 0
     - 0 (router and deck)
     - 35,428
     - "Power-on reset order as an ECO"
   * - release 1.2, ``make gds`` on a clean clone, then ``make signoff``,
       ``--release`` for both configurations and ``make views``
     - GDS of both layouts, whole sign-off runs, release runs and views,
       ``SIGNOFF PASS`` for the released layout and ``SIGNOFF OPEN`` for
       the ECO
     - 6
     - 0 (worst slack +9.7)
     - 0
     - +4.3 at FF
     - 0
     - 0 (router and deck)
     - 35,428
     - "Release 1.2"
   * - release 1.2 at ``e737e4a``, ``make signoff`` on a clean clone with
       an empty ``build/``, ``--release`` for both configurations and
       ``make views``
     - GDS of both layouts, whole sign-off runs, release runs and views,
       ``SIGNOFF PASS`` for the released layout and ``SIGNOFF OPEN`` for
       the ECO, the four-state check on the elaborated RTL passing
     - 6
     - 0 (worst slack +9.7)
     - 0
     - +4.3 at FF
     - 0
     - 0 (router and deck)
     - 35,428
     - "Release 1.2"
   * - release 2.0 at ``41480aa``, ``make signoff`` on a clean clone with an
       empty ``build/``, then resumed
     - detailed routing with no violation, then a stop in the routed-block
       ECO stage on ``EST-0104``, both times
     - 6
     - 0 (worst slack +5.7 after routing)
     - 0
     - +0.3 after routing, before the ECO stage
     - 0
     - 0 (router)
     - 35,428
     - "Release 2.0, first build"
   * - release 2.0 at ``940aa78``, the build of ``41480aa`` resumed at the
       routed-block stage with its hold repair on the extracted wires alone
     - GDS and sign-off, which failed on clock slew (61.7 ps at TT) and the
       pending rows, and the routed check on one M2 wire edge over the
       sensor
     - 6
     - 0 (worst slack +5.7)
     - 0
     - +2.3 after the stage
     - 0
     - 0 (router)
     - 35,428
     - "Release 2.0, first build"
   * - repairs build at ``24439b1``, ``make signoff`` on a clean clone with
       an empty ``build/``
     - GDS and sign-off with ``--record``, 28 checks passing and clock slew
       failing at 107.5 ps, every own check passing
     - 6
     - 0 (worst slack +18.0)
     - 0
     - +1.6 at FF
     - 0
     - 0 (router and deck)
     - 35,428
     - "Repairs of the walk unit, the install path and the register
       crossing"
   * - leaf-centring build at ``f0bec2f``, the repairs build's placement
       with the tree stage and every later stage run again
     - GDS and sign-off with ``--record``, ``SIGNOFF OPEN`` on data slew at
       FF (325.6 ps against 320 on 5 pins), clock slew 32.8 ps at TT
     - 6
     - 0 (worst slack +15.2)
     - 0
     - +2.2 at FF
     - 0
     - 0 (router)
     - 35,428
     - "Clock leaves beside the arrays"
   * - the leaf-centring build with ``repair_design`` in the routed-block
       stage, not kept
     - GDS and sign-off, data slew 330.7 ps at FF and four corner-spacing
       markers against held nets
     - 6
     - 0 (worst slack +11.0 in the stage)
     - 0
     - +2.2 in the stage
     - 0
     - 4 (sign-off's routing check)
     - 35,428
     - "Clock leaves beside the arrays"
