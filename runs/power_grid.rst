Power grid across the array field
=================================

The recorded sign-off run of the first layout (record "Routing to GDS and the
first whole sign-off run", section "Sign-off run of the final layout")
measured a static drop of 6.74 % on ``VDD`` and 3.86 % on ``VSS`` against the
2.5 % limit. In that grid the core's M8 straps stopped at every array, since
pdngen keeps a core grid out of a macro that has a grid of its own, so each
array was fed only along the M9 straps that cross it. The worst ``VDD`` point
was the west tag array of slice 0, whose nearest ``VDD`` bump column overhangs
the west edge with no strap under its pad. The worst ``VSS`` points were the
arrays at x = 198 um, which stand half-way between two ``VSS`` bump columns.

Each grid below was judged before routing. The first layout's routed block
had its supply wiring removed and the trial grid built on it by the flow's own
power-grid scripts, and ``signoff run --only power,ir`` was run on it with bump
feed points written by ``scripts/power_sources.py`` from that database. The
power check needs extracted wires, so a placed database could not be used.
The check takes the Liberty power of each array plus the specification's
figure, about 6.55 mW for each 256x64 array and 5.05 mW for each 128x64 array.

Changes
-------

M8 across the arrays
  pdngen places no stack through a layer on which its grid has straps, so an
  M8 strap in the arrays' own grid left every array pin open (the first trial
  of this record, seen by ``check_power_grid``). The straps are drawn by
  ``flow/array_straps.tcl`` once the grid is built. Both arrays have their M4
  pin rows at a 0.768 um pitch, ``VSS`` at the bottom edge and ``VDD`` 0.384
  um above. Each 0.24 um strap lies in the gap below a pin row of its own net,
  52 nm clear of the M8 pads of both neighbouring rows' stacks, so no stack is
  lost and no via is added on M5 to M7 over an array. Each strap is joined to
  the M9 straps of its net that cross the array by a via of two rows of 14
  cuts.

Joins to the channels' M8
  The core's M8 straps of a net end at the last M9 strap of that net in each
  channel, so the arrays' straps met the core's only through M9. A strap that
  lies partly across the end of a core strap of its own net within 9 um of the
  array is drawn out to overlap the nearest such end by 0.1 um. A join is drawn
  only where every shape of its own net that it meets steps by none or by at
  least 40 nm, and no other shape stands within 40 nm of it. 700 of the 3,712
  strap ends are joined.

Wider core M8
  The core's M8 straps went from 0.36 um at a 2.16 um pitch to 0.40 um at a
  1.62 um pitch, still centred on rails of their own net and 50 nm clear of
  the other net's stack pads.

West ``VDD`` strap
  One ``VDD`` M9 strap stands under the pad of the bump column that overhangs
  the west edge, at x = 4.06 um.

Top edge
  With the 1.62 um pitch, the last ``VSS`` M8 strap was centred on the core's
  top edge and clipped to half its width, and the top rail's stack stood 11 nm
  proud of it. The mesh now ends one pair short of the edge.

Trials
------

.. list-table::
   :header-rows: 1

   * - grid
     - ``VDD`` drop
     - ``VSS`` drop
   * - first layout (sign-off run of the first layout)
     - 6.74 %, 47.2 mV at slice 0's west tag array
     - 3.86 %, 27.0 mV at slice 3's west data array
   * - M8 across the arrays, west ``VDD`` strap
     - 1.51 %, 10.5 mV at the walk-cache tag array
     - 2.86 %, 20.0 mV at the walk-cache data array
   * - and the wider core M8
     - 1.19 %, 8.4 mV
     - 2.69 %, 18.9 mV at the walk-cache data array
   * - array straps run unbroken across the field (not drawable, bound only)
     - 1.08 %, 7.6 mV
     - 1.18 %, 8.3 mV
   * - and the joins to the channels' M8, first version (891 joins)
     - 1.13 %, 7.9 mV at the walk-cache tag array
     - 1.59 %, 11.2 mV at the walk-cache data array
   * - final grid: joins clear of short steps (700), mesh short of the top edge
     - 1.14 %, 8.0 mV at the walk-cache tag array
     - 1.59 %, 11.2 mV at the walk-cache data array

The bound was measured with the arrays' straps drawn across the channels
over the core's straps and rail stacks. It shorts the nets and was used only
to show that the missing path ran between the arrays' M8 and the channels'.

The sign-off deck, on a GDS of the first version streamed from the trial
database, marked 15 features of M8 under 40 nm (``rule/M8.L.1``) in the 80
windows that it drew. The deck's M7 to M9 rules were then run over the whole
die with KLayout: the first version had 60 such features and 120 merged V8
cuts (``V8.W.1``), all at joins and along the top edge, and the final grid
none, with markers left only in rules that stock blocks break too. A scratch
check found no M8 shape of one net within 40 nm of another net's, stack pads
included. Neither scratch check is part of the project.

Drop maps of the first layout and of the final grid, written by
``scripts/drop_map.py`` from the sign-off run's voltage files, give the worst
drop in mV on each 12 um tile, with north at the top. The arrays stand in
columns 0 to 1, 2 to 4, 5 to 6, 8 to 9, 10 to 11, 13 to 14, 15 to 17 and 18
to 19 (counted from 0 at the west edge), and the walk cache in the lowest
rows of columns 13 to 17.

VDD, first layout:

.. code-block:: text

    31  28  13   5   4   3   3   4   4   3   4   5   4   2   3   3   2   3   4   4
    33  30  12   5   4   3   5   5   5   3   4   6   5   3   3   3   3   3   4   4
    47   3   3   8   3   3   5   4  11   1   1  10   1   0   8   3   5   2   2  10
     0   3   3   0   3   3   4   4   0   3   3   0   2   1   4   5   0   3   3   0
    16  14   7   2   5   3   5   5   6   6   5   5   3   3   4   5   2   3   2   1
    17  15   7   2   2   2   3   5   6   6   6   5   4   2   3   3   3   2   1   1
    20  19   7   2   3   3   7   7   6   6   7   6   5   3   5   9   2   4   4   2
     0   3   3   0   6   5   7   7   0   5   6   0   2   2   4   6   0   6   5   0
    34   3   3   7   7   7   6   6  11   3   3  10   1   1   7   6   4   4   4   9
     0   3   2   0   5   6   6   5   0   2   3   0   1   1   6   6   0   4   4   0
     5   5   2   2   2   3   3   3   3   2   3   2   3   2   9  10   0   3   3   2
     3   3   2   2   2   2   1   1   2   1   2   2   3   2  12   7   7   3   3   1
     2   2   2   2   3   2   1   2   2   2   1   2   2   2   3   3   2   2   2   2

VDD, final grid:

.. code-block:: text

     1   1   1   1   1   1   1   1   1   1   2   2   2   1   1   1   1   1   1   1
     2   2   2   1   2   2   3   3   2   1   2   4   2   2   2   2   2   2   2   1
     4   1   1   5   2   2   4   2   6   1   2   7   1   1   6   2   4   1   1   6
     0   2   2   0   2   2   3   3   0   3   3   0   3   2   3   4   0   3   3   0
     1   2   3   2   4   3   4   4   5   5   5   5   4   4   3   5   2   3   3   1
     1   1   2   2   1   2   3   4   5   5   5   4   3   2   3   2   2   2   1   1
     2   2   2   1   2   2   6   6   4   6   6   5   3   3   3   7   1   2   2   1
     0   3   2   0   5   3   5   5   0   5   6   0   2   3   2   4   0   4   3   0
     4   3   2   5   5   6   4   4   6   2   3   6   1   1   5   4   4   2   2   5
     0   2   2   0   4   4   4   4   0   2   3   0   2   1   4   3   0   2   2   0
     1   1   0   1   2   2   2   3   2   2   3   3   4   2   7   8   0   2   2   1
     0   0   1   2   2   1   1   1   1   1   2   2   3   2   8   6   6   2   2   1
     0   1   2   2   2   2   1   1   2   2   1   2   2   1   2   2   2   2   1   2

VSS, first layout:

.. code-block:: text

     1   2   4   5   3   2   3   2   1   2   2   2   2   3   3   7   9   8   2   5
     0   1   4   0   2   2   3   4   0   3   3   0   4   4   1   1   0   2   3   0
     8   1   1  11   2   2   9   3   4   4   4   7   1   1   9   1  24   2   2   9
     0   1   1   0   1   1   4   4   0   3   3   0   2   2   2   2   0   3   1   0
     1   3   3   4   4   4   5   5   5   5   4   3   4   4   5   6   6   5   3   4
     1   2   4   4   3   4   5   5   5   5   5   3   4   5   5   8   8   7   4   5
     1   2   4   4   3   4   6   6   4   7   6   4   4   5   6   9  10   8   4   5
     0   2   3   0   5   2   5   8   0   8   7   0   2   3   1   2   0   4   3   0
    10   2   2  11   5   4  11   5   5   7   6   8   3   3  10   3  27   4   2  10
     0   2   2   0   5   3   3   4   0   5   5   0   2   2   5   5   0   4   3   0
     0   0   1   1   1   2   2   2   2   2   3   1   3   3   6   6   0   1   1   1
     0   0   1   3   2   1   2   1   1   2   2   2   4   5  11   4  25   4   3   2
     1   1   2   3   3   3   2   2   2   3   3   3   5   5   5   5   6   5   3   3

VSS, final grid:

.. code-block:: text

     1   2   2   2   2   1   2   1   0   1   1   2   1   2   1   2   4   3   1   3
     0   1   3   0   2   2   2   3   0   2   2   0   3   3   2   2   0   1   3   0
     8   1   1   7   2   2   5   1   4   2   2   5   1   1   5   2   8   2   2   6
     0   1   1   0   1   1   2   3   0   2   2   0   2   2   2   2   0   3   1   0
     1   3   3   3   4   2   3   3   3   3   2   2   4   4   3   3   3   3   2   3
     1   2   3   3   2   2   3   3   3   3   3   2   3   3   3   3   4   3   2   3
     1   2   3   2   3   2   4   4   3   5   3   3   4   4   3   3   4   3   3   3
     0   2   3   0   5   2   3   6   0   5   4   0   2   3   1   2   0   4   3   0
     8   3   3   6   5   4   5   4   4   4   4   5   3   4   6   3   8   4   2   6
     0   2   2   0   5   3   3   3   0   4   3   0   2   2   5   5   0   4   3   0
     0   1   2   2   1   2   2   2   2   2   3   2   2   2   6   6   0   1   1   1
     0   1   1   3   3   1   2   1   2   2   2   3   5   5   8   5  11   4   3   3
     1   1   3   3   3   3   2   2   2   3   3   3   5   5   5   5   5   5   4   3

The figures of the routed layout built with this grid are in the record of
the closing run.
