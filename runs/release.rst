Release 1.0
===========

Release 1.0 is the block that ``make signoff`` builds from commit
``9434300``. Its build inputs (RTL, constraints, flow, sign-off configuration
and power sources) are those of commit ``e4e7154``; the commit after it only
recorded the final run, the one of the record "Clock slew at the leaves of
the gated trees". This record covers the three runs that made the release on
a clean clone of that commit, on a machine that held no earlier build, with
``build/`` linked to an empty folder.

Runs
----

The clone ran ``make signoff SIGNOFF_CORES=8``, which builds every result
from synthesis to GDS on the flow's own 8 threads, runs the whole sign-off in
both modes at SS, TT and FF, and then the project's own checks of the
finished block. It ended with exit status 0 after 7,169 s. The flow took
100 minutes from synthesis to the merged GDS, of which detailed routing took
64 minutes. Detailed routing went through the same iterations as the final
run (13,547, 1,889, 1,252, 20, 4, 0 violations), and the routed-block stage
printed the same lines::

   [INFO FLW-0941] routed: worst setup slack -4.2 ps, worst hold slack 4.3 ps
   [INFO FLW-0950] 0 drivers of register clock pins over 60 ps
   [INFO FLW-0948] 1 drivers of pins over their slew limits, 1 swapped to their fastest flavour
   [INFO FLW-0949] 25 threshold swaps for setup: worst setup slack 7.8 ps
   [INFO FLW-0944] 0 nets to route:

The sign-off run ended::

   PASS  record       18 of 18 items passed, 0 s
   figures: bench_lookup_rate_pct=100 bench_hit_latency_cycles=6 bench_walk_step_cycles=5 synth_cells=41462 die_area_um2=36269 core_area_um2=35428 cell_area_um2=6554.9 wire_length_um=4.2775e+05 power_mw=128.38 period_ns=1.111 setup_slack_ns=0.008281 hold_slack_ns=0.00434 timed_endpoints=29620 exceptions=26 excepted_endpoints=1500 max_delays_ns=11.111
   SIGNOFF PASS pickaxe_mmu: 30 passed; not applicable: frozen, antenna, levels, faults

The record check compared this run's figures with ``runs/signoff.csv``, which
the final run wrote, and found all 18 equal. The own checks printed
``routed check passed: 11 of 11 items``, ``PASS  VDD_SNS drop: 0.075% of the
supply (at most 2)``, ``walkers PASS`` (8,167 and 8,412 cells), the scan flush
``PASS`` over 6,598 flops on nine chains and ``RESET STATES PASS``.

On the same results, ``signoff run signoff/pickaxe_mmu.toml -j 8 --release
--out build/signoff/release`` applied the release bars. It ended with exit
status 0 after 1,019 s::

   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS pickaxe_mmu: 30 passed; not applicable: frozen, antenna, levels, faults

Its report holds ``"release": true`` and an empty ``not_run`` list. It names
these checksums (SHA-256) of the released results:

.. list-table::
   :header-rows: 1

   * - result
     - SHA-256, first 16 digits
   * - ``6_final.odb``
     - ``29699350ca5154d2``
   * - ``6_final.gds``
     - ``112c1b50bfb5a1ef``
   * - ``1_2_yosys.v``
     - ``a6e6b825d919c93e``

Then ``make views`` built the hand-off views from the final database and read
each back. It ended with exit status 0 after 471 s::

   views: every read-back check passed (gds abstract model netlist parasitics)

``make final-picture`` drew a layout picture identical byte for byte to the
committed ``runs/layout.png``. Its log warned that the sensor's LEF macro was
not found. KLayout looks for a relative LEF path beside the DEF, so the
picture script now passes absolute paths, and ``runs/layout.png`` was redrawn
from the released database with the sensor's own outline and pins.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - final run
     - release run
   * - setup worst slack, SS / TT / FF
     - +8.3 / +164.9 / +226.6 ps
     - +8.3 / +164.9 / +226.6 ps
   * - hold worst slack, SS / TT / FF
     - +30.1 / +19.0 / +4.3 ps
     - +30.1 / +19.0 / +4.3 ps
   * - clock slew at TT, worst pin
     - 54.1 ps
     - 54.1 ps
   * - port registers from their mean at SS
     - 39.2 ps
     - 39.2 ps
   * - static drop, worst of ``VDD`` and ``VSS``
     - 1.60 %
     - 1.60 % (11.2 mV)
   * - power at TT
     - 128.4 mW
     - 128.4 mW
   * - cells in the final block
     - 44,961
     - 44,961
   * - router violations, DRC markers judged
     - 0, 0
     - 0, 0

What failed or went unchecked
-----------------------------

Nothing failed. The final run's database was lost with its machine, so the
released database was compared with the final run through sign-off's 18
recorded figures and the layout picture, not checksum against checksum. The
notes of the release run are those of the final run: the arrays' and the
sensor's timing views are typical only, the DRC deck ran on 80 of the 400
windows, the equivalence of the final netlist with the RTL rests on random
cycles for 1,019 of 21,796 compare points, and two mutants survive in the
data-word syndromes. The views were read back by their consumers' tools but
not used in a chip-level run.
