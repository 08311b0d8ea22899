Release 2.0, first build
========================

Release 2.0 folds release 1.2's power-on change into the RTL and builds the
block again from it, with every flop a scan flop (design review, section
Power-on reset order in the RTL). This record covers its first build from a
clean clone. The block is not signed off yet, and release 1.2 stays the
released design.

Outline
-------

The floorplan stage sized the die from the synthesized area. 2.0's netlist
is smaller than 1.1's, so a development build of commit ``51fb11d`` came out
with a die of 36,114 um2 against release 1.2's 36,269 um2, and its pins moved
with the outline. That breaks the frozen outline and pin places that the
chip's floorplan holds. Commit ``41480aa`` holds the die at release 1.2's
240.732 x 150.660 um in ``flow/floorplan_setup.tcl``, and the floorplan
stage's key now hashes that script. The release build's floorplan printed::

   [INFO FLW-0903] cells 5966 um2, macros 12102 um2, die 240.732 x 150.660 um

The development build's results before that change are void for 2.0 and are
not used below.

Runs
----

A clean clone of commit ``41480aa``, with ``build/`` linked to an empty
folder, ran ``make signoff FLOW_THREADS=8``. Synthesis, floorplan, placement,
the clock tree, global routing and detailed routing passed. The tree stage
inserted 1,684 hold buffers and global routing 289 more, with no overflow.
Detailed routing ended with no violation. The routed-block ECO stage then
read the routed block at::

   [INFO FLW-0941] routed: worst setup slack 5.7 ps, worst hold slack 0.3 ps

and stopped at its ``global_route -start_incremental``, after the three
threshold swaps for slew and none for setup::

   [ERROR EST-0104] inconsistent parasitics state
   Error: eco.tcl, 144 EST-0104

``make signoff``, started again in the same clone, resumed at the ECO stage
and stopped at the same command with the same figures, so the stop repeats.
The stage's script up to that command, run by hand on the same routed
database and parasitics with 4 and with 8 threads, passed it, but those runs
left out the flow's ``DONT_USE_CELLS``, so they differ from the stage in the
cells that the constraints forbid. The cause in the tool was not found.

The function checks ran in a CI rehearsal of commit ``41480aa``, a clean
clone run by ``.ci/run`` under ``env -i`` with an empty ``HOME``,
``SIGNOFF_CORES=6`` and ``FLOW_THREADS=6``, which passed in 542 s::

   PASS  bench        16 of 16 items passed, 19 s
   PASS  coverage     3 of 3 items passed, 22 s
   PASS  mutants      2 of 2 items passed, 91 s
   floorplan check passed: 11 of 11 items

Its figures beside release 1.2's:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - 2.0, CI rehearsal of ``41480aa``
   * - line coverage
     - 100 %
     - 100 %
   * - branch coverage
     - 99.75 %
     - 99.75 %
   * - mutants, all modules
     - 30 of 30
     - 29 of 30
   * - mutants, control logic
     - 20 of 20
     - 20 of 20

The surviving mutant holds ``u_core_apb_reset.second`` at 1, so that the core
never sees ``presetn`` low. The bench's twelve runs do not catch it, and the
four-state check on the RTL as elaborated does (design review, section
Power-on reset order in the RTL). The four-state check passed in the same
rehearsal on the RTL as written, as elaborated and on the synthesized
netlist.

The new tests on 1.1
--------------------

``make tests-1.1`` at commit ``41480aa`` ran the bench and the four-state
check on release 1.1's RTL from commit ``3bb086c``. The bench failed its four
runs with ``rst_n`` released first, and the four-state check failed on the
RTL as elaborated and passed on the RTL as written, which cannot fail on 1.1::

   FAIL  bench        12 of 16 items passed, 33 s
   fail run/test=miss,power_on=core_first,rise_ns=3.6,1500,...: BENCH FAIL after power-on core_first: offset 010 reads 5ffa0000, the specification gives 00000000
   RESET STATES PASS in power-on ordered and core_first
   RESET STATES FAIL in power-on core_first

Release 1.2 rebuilt
-------------------

A clean clone of commit ``e737e4a`` ran ``make gds FLOW_THREADS=8`` and then
built the ECO's stream. Both layouts came out with release 1.2's checksums
(SHA-256, first 16 digits)::

   released layout  6_final.odb 29699350ca5154d2  6_final.gds 487fafbbb4418bad  1_2_yosys.v a6e6b825d919c93e
   ECO              6_final.odb 34eccd2c45cb281a  6_final.gds 603834ad1c8544b4

Its ``make views -j3`` built every view and read each back. The
abstract that the views script writes from 2.0's detailed-routed database of
the release build, compared by ``scripts/compare_lef.py`` with that LEF of
1.2, found no difference::

   SIZE 240.732 BY 150.66 and 240.732 BY 150.66, 718 and 718 pins compared
   LEF COMPARE PASS: outline and every pin section equal

The comparison is to be made again on 2.0's final database. The views run
had first stopped with the stream merge reading
``6_final.def`` before the final report wrote it, since one call of the flow
ran both targets side by side under ``-j``. The build of 2.0 makes the same
call, so ``flow/flow.mk`` now runs the final report and the stream in two
calls.

The routed-block ECO stage
--------------------------

The line that the stage reported was the closing brace of the hold repair,
not ``global_route -start_incremental``. Probe runs of the stage's script on
the same routed database, through the flow's own command line with its
``DONT_USE_CELLS`` and three corners, at 4 and at 8 threads, showed the
stop in the hold repair. After the slew swaps of three clock drivers the
worst hold slack read -1.2 ps, and ``repair_timing -hold`` stopped with
EST-0104. It stopped the same way with ``global_route -start_incremental``
after the repair instead of before it, with placement estimates in place of
the global-route ones, and with the parasitics source set by hand, and a
plain ``insert_buffer`` stopped the same way. With the extracted parasitics
alone, and no ``estimate_parasitics``, the repair inserted one hold buffer.
Commit ``940aa78`` makes that change, and the build resumed at the ECO stage
on it::

   [INFO FLW-0942] repaired: worst setup slack 5.7 ps, worst hold slack 2.3 ps
   [INFO FLW-0944] 2 nets to route: _02710_ net10344

The sign-off run of ``make signoff`` then failed every check that has a
row in ``signoff/pending``, each with "nothing fails under the pending row".
Two misses remained beside them. Clock slew at TT read 61.7 ps on 8 of
6,603 register clock pins, behind two BUFx12 leaf drivers of 18 registers
each that the stage had already swapped to their fastest flavour. The
project's routed check found one M2 wire of net ``_00376_`` reaching 3 by
9 nm into the sensor's corner::

   fail slew/func/TT: 61.708 ps (at most 60), u_translate.u_miss.g_entry[5].u_entry.uncorrectable_ways[2]$_SDFFE_PN0P_/CLK; 8 of 6603 pins over
   FAIL  sensor area wires: 1 signal nets on M1 to M4 over the sensor: _00376_ (M2)

The obstructions over the sensor covered its outline exactly, and the
router let a wire's edge reach a few nanometres into one at its corner.
Commit ``02ac63d`` stands them 0.2 um clear of the sensor, which needs a new
floorplan, so it takes effect in the next layout (record "Repairs of the
walk unit, the install path and the register crossing"). For the slew, the
stage was given a step to the next larger buffer for a clock driver still
over its limit after the swap. Three steps took both drivers to BUFx24, and
sign-off then read 84.2 ps at TT on 12 pins. One step took them to BUFx12f,
and the stage's own reading of the extracted block after its route rose from
65.3 to 73.0 ps at the same pin. The larger cell moved its pins, so its leaf
net was routed again by the stage, and that route was worse than the one
the router had made with the tree. The step was taken out again, and the
stage now reports its slowest register clock pin after the route::

   [INFO FLW-0952] extracted after the repair: slowest register clock pin 73.0 ps at u_translate.u_miss.g_entry[5].u_entry.uncorrectable_ways[2]$_SDFFE_PN0P_/CLK

What failed or went unchecked
-----------------------------

The release build of ``41480aa`` did not reach a final database in one pass,
so ``SIGNOFF PASS``, the own checks on the final block, ``signoff run
--release``, ``make views``, the LEF comparison with release 1.2, the scan
wiring length and the checksums of 2.0 are still to come. Each such miss
stands in ``signoff/pending``. The 2.0 figures of the closure table (setup
and hold at SS and FF, cells, SLVT share, clock slew, port registers, drop
on ``VDD``, ``VSS`` and ``VDD_SNS``) wait on that final database. Hold
buffers after the tree rose from release 1.0's 1,050 to 1,684, and the cause
was not read.

The resumed build at ``940aa78`` reached a final database, with the two
misses above. The next layout, with the repairs of the record "Repairs of
the walk unit, the install path and the register crossing" and the
obstructions clear of the sensor, replaced it, so the checks named above were
run there and not on this one.

The leaf-centring build of the record "Clock leaves beside the arrays"
closed clock slew and met one new miss, data slew at FF on one walker net.
Its LEF comparison with release 1.2 passed and its scan wiring was measured
there. ``signoff run --release``, ``make views`` and the checksums of 2.0
were still not run.
