Closing run: grid across the arrays, designed trunk, tree-ordered scan and ECO
==============================================================================

This record follows the final layout of the record "Routing to GDS and the
first whole sign-off run", which ended ``SIGNOFF OPEN`` on static drop and one
hold miss, to the layout that the flow of commit ``5f9fb21`` builds. Every
flow run used 8 threads. The closing layout was built by ``make`` in variant
``rebuild`` from synthesis to GDS and then taken as the final database, and
the whole ``signoff run`` in both modes and the project's own checks were run
on it as ``make signoff`` runs them.

What changed
------------

Power grid
  M8 now runs across the array field, joined to M9 at every crossing and to
  the channels' M8 at 700 strap ends, the core's M8 is wider, one ``VDD``
  strap stands under the west edge's bump pad and the mesh stops one pair
  short of the top edge. The trials and drop maps are in the record "Power
  grid across the array field".

Clock tree
  The plan's ``clk`` trunk is back: a root under the north pin, a centre
  buffer at the foot between the middle slices, one driver for each half,
  taps at each slice foot and four across the south band, and gate taps among
  the clock gates, which move to the middle of their gates once the tree
  builder has moved the gates. The builder works below the taps only. The
  trunk runs at double spacing and the layers' own width. At double width its
  M5 wires left 51 rect-only violations on M5 in this record's first route,
  unchanged over the last three of eleven iterations, and the route was
  stopped. The second layout of the earlier record had stalled the same way,
  with the trunk's nets among the violations' sources.

Hold
  The scan chains are stitched again in the order of the built tree (record
  "Scan chain order and hold buffers after the clock tree"). Port paths are
  repaired with 20 ps more hold margin than the rest before routing, and the
  routed block is repaired by an ECO that inserts cells and routes only their
  nets (record "Hold repair on the routed block").

Hold and setup through the flow
-------------------------------

The tree stage inserted 1,025 hold buffers and global routing 152 more, where
the first layout's flow had inserted about 5,400 after the tree. Global
routing ended with no overflow and a worst setup slack of +10.2 ps on its own
estimates. Detailed routing converged to no violation in seven iterations
(13,946, 1,913, 1,321, 47, 1, 1, 0).

On the extracted wires the routed block missed setup by 16.3 ps, on a path
from a walker's gated ``walk_slot[4].lookup`` register to
``u_walk.error_event[10]``, whose launch clock came 32 ps after its capture
clock. Its hold was +0.8 ps. The routed-block stage went through three
versions on this layout:

.. list-table::
   :header-rows: 1

   * - version of the stage
     - outcome
   * - hold to 10 ps, no setup repair (the stage as first landed)
     - 23 hold buffers; the route of their nets kept two M2 shorts against
       held nets, and the run was stopped
   * - resizer's threshold swaps for setup, hold to 5 ps
     - 3 swaps (+6.1 ps); the resizer sent the swapped cells' nets through
       global routing again, 22 nets were routed and one M2 short stayed
   * - resizer's swaps, hold to zero
     - 13 nets routed again with no router violation, but sign-off's routing
       and DRC checks found five corner-spacing markers on M2 and M3 between
       them and held nets, and two pins at 327 ps of slew at SS
   * - own swaps, drivers of pins over their slew limits swapped, hold
       repaired only where a path misses
     - 15 swaps for setup (+6.3 ps), one flop swapped for slew, no net
       routed; this is the final database

Sign-off run
------------

``signoff run signoff/pickaxe_mmu.toml -j 14 --record`` on the final
database, with the bump feed points rebuilt from it, gave::

   SIGNOFF FAIL pickaxe_mmu (not signed off): 28 passed; failed: clocks
   slew/func/TT: 71.482 ps (at most 60), u_translate.u_miss.g_entry[2].u_entry.waiting_offset[23]$_SDFFE_PN0P_/CLK; 7 of 6598 pins over

The clock slew rows were then listed in ``signoff/pending`` and the whole run
made again, which recorded ``runs/signoff.csv``::

   SIGNOFF OPEN pickaxe_mmu (not signed off): 28 passed; open: clocks; not applicable: frozen, antenna, levels, faults, record


The project's own checks of ``make signoff`` passed on the same database:
``scripts/check_routed.py`` (11 of 11), ``scripts/check_walkers.py`` (1,292
flops in each walker), ``scripts/scan_flush.py`` (6,598 flops on nine
chains), the four-state reset check and ``scripts/check_sensor_drop.py``
(0.075 % on ``VDD_SNS``, against 2 %).

.. list-table::
   :header-rows: 1

   * - figure
     - first layout
     - closing layout
   * - setup worst slack, SS
     - +20.8 ps
     - +4.3 ps (an input port path)
   * - hold worst slack, FF / TT / SS
     - -1.46 / +5.8 / +16.0 ps
     - +0.8 / +18.1 / +32.6 ps
   * - static drop ``VDD`` / ``VSS``
     - 6.74 % / 3.86 %
     - 1.16 % / 1.60 %
   * - static drop ``VDD_SNS``
     - 0.073 %
     - 0.075 %
   * - clk insertion at SS, mean and spread (``make clock-report``)
     - 376.7 ps, tree stage of the stock tree (earlier record)
     - 296.5 ps, 77.3 ps from first to last register
   * - clk insertion at FF, mean and spread
     - not recorded
     - 189.2 ps, 66.6 ps
   * - port registers from their mean, SS / TT / FF
     - 35.8 / 34.0 / 33.5 ps
     - 31.5 / 26.5 / 23.6 ps
   * - arrays against the register mean, SS / FF
     - not recorded
     - -11.9 to +42.2 / -7.2 to +30.7 ps
   * - clock slew at TT
     - 59.3 ps
     - 71.5 ps at seven flops (missed)
   * - hold buffers after the tree
     - about 5,400
     - 1,025, and 152 in global routing
   * - cells in the final block
     - 55,132
     - 44,910
   * - utilization, SLVT share
     - 53.9 %, 11.7 %
     - 53.2 %, 12.4 %
   * - power at TT
     - 128.3 mW
     - 128.3 mW
   * - DRC, LVS, routing
     - pass
     - pass

What failed or went unchecked
-----------------------------

Clock slew at TT misses at seven flops of ``u_translate.u_miss.g_entry[2]``.
The tree builder hung them on one BUFx12 over a long wire below a gate whose
registers span two slices. The stage's slew check did not see them: its own
figure for the worst of these pins was 75.8 ps at SS and it judged the clock
limit by ``report_check_types``, which reported no clock pin, so no driver was
swapped. Its data slew figures also read lower than sign-off's (254 ps against
327 ps on the same pin). A limit on the gated trees' cluster diameter at the
tree stage is the fix at the cause, and needs a new layout.

Hold at FF has 0.8 ps to spare, on an install write-data path into a tag
array. The margins are kept before routing and the routed block is repaired
to zero, for the reason in the table above.

The layout was built in the build variant ``rebuild`` and its folders were
renamed to the final variant's; its last repair, fill, final report and GDS
were run with the flow's own commands once the routed-block stage had been
changed. ``make signoff`` from a clean checkout was not run. The signal
routing does not read M8, so the grid's fix to M8 and V8 after the first route
could not change it, but the final database was not compared with a second
build from scratch.

The signal routes of the held nets in the first and second versions of the
routed-block stage were not kept, and no run in this record used them.

