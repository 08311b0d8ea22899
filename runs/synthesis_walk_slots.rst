Trial synthesis and the choice of WALK_SLOTS
============================================

The first synthesis of the full RTL set the size parameter. The plan
estimates about 50,000 cells and accepts two to six walk slots per walker.
Each size was synthesized with the project's flow (``make synth
WALK_SLOTS=n``: ORFS Yosys at the WC corner, LVT, RVT and SLVT cells, the
project's list of cells not to use, ``pickaxe_walker`` kept as its own
hierarchy). The count is every instance of the synthesized netlist, both
walker copies and the 19 macros included, read from ``synth_stat.txt``.

.. list-table::
   :header-rows: 1

   * - WALK_SLOTS
     - cells
     - cell area (um2, with 12,102 um2 of macros)
   * - 2
     - 30,359
     - 15,954
   * - 3
     - 32,570
     - 16,276
   * - 4
     - 35,682
     - 16,606
   * - 5
     - 38,272
     - 16,949
   * - 6
     - 41,499
     - 17,333

Each slot adds about 2,800 cells, most of them in the two walkers' slot
state and the walk table. No legal size reaches the estimate, so six slots,
17 % short of it, come nearest, and ``WALK_SLOTS`` is 6 from this run on.
The design was neither padded nor cut to move the count.

The logic takes about 5,230 um2 at six slots, against the plan's estimate of
7,500 um2 after repair. Scan flops, the clock tree and repair will add to it,
and the outline is fixed at RTL freeze from the synthesized area.

What was not checked here: the counts come from an RTL snapshot taken after
the three units first synthesized, before the walk-cache parity check and
the sensor-interface fix, which changed a few dozen cells.
