Release 1.1
===========

Release 1.1 is the block of release 1.0 with new hand-off timing views and a
hand-off stream without dates. Its commit is ``3bb086c``. Against release
1.0 it changes the views' scripts, their checks and the documents, and one
build step: after the flow's merge, ``flow/stream_out.py`` writes
``6_final.gds`` again with KLayout's stream writer told to leave out the
dates (``gds2_write_timestamps``). The RTL, the constraints, the sign-off
configuration and every other script that builds the block are those of
release 1.0.

Runs
----

A clean clone of commit ``3bb086c``, on a machine whose only earlier build
lay in other folders, with ``build/`` linked to an empty folder, ran ``make
signoff SIGNOFF_CORES=8``. It ended with exit status 0 after 7,245 s. The
flow took 101 minutes from synthesis to the stream, of which detailed routing
took 59 minutes. Detailed routing went through the same iterations as the
final run of the record "Clock slew at the leaves of the gated trees"
(13,547, 1,889, 1,252, 20, 4, 0 violations), and the routed-block stage
printed the same lines as in the record "Release 1.0"::

   [INFO FLW-0941] routed: worst setup slack -4.2 ps, worst hold slack 4.3 ps
   [INFO FLW-0949] 25 threshold swaps for setup: worst setup slack 7.8 ps
   [INFO FLW-0944] 0 nets to route:

The last step of the flow printed::

   stream_out: build/pickaxe_mmu/results/asap7/pickaxe_mmu/slots6/6_final.gds written without dates, 272 cells

The sign-off run ended::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS pickaxe_mmu: 30 passed; not applicable: frozen, antenna, levels, faults

The record check compared this run's figures with ``runs/signoff.csv`` and
found all 18 equal. The own checks printed ``routed check passed: 11 of 11
items``, ``PASS  VDD_SNS drop: 0.075% of the supply (at most 2)``, ``walkers
PASS`` (8,167 and 8,412 cells), the scan flush ``PASS`` over 6,598 flops on
nine chains and ``RESET STATES PASS``.

On the same results, ``signoff run signoff/pickaxe_mmu.toml -j 8 --release
--out build/signoff/release`` applied the release bars and ended with exit
status 0 after 1,002 s::

   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS pickaxe_mmu: 30 passed; not applicable: frozen, antenna, levels, faults

Its report holds ``"release": true``, an empty ``not_run`` list and the
checksums of the table below.

Once the stream was written, and while the sign-off run went on, ``make
views`` in the same clone built every view from the final database and read
each back, the comparison of the models with the flat block included. With
``-j3`` and two threads a session it ended with exit status 0 after 747 s::

   compare SS func: every port within +1.0 and -10.0 ps of the flat block
   compare SS shift: every port within +1.0 and -10.0 ps of the flat block
   compare FF func: every port within +1.0 and -10.0 ps of the flat block
   compare FF shift: every port within +1.0 and -10.0 ps of the flat block
   views: every read-back check passed (gds abstract model netlist parasitics compare)

Its comparison printed the same lines, figure for figure, as the run of the
record "Timing views against the flat block".

Checksums
---------

The database and the synthesized netlist have the checksums of the record
"Release 1.0". The stream's differs, as it now carries no dates.

.. list-table::
   :header-rows: 1

   * - result
     - release 1.0, SHA-256, first 16 digits
     - release 1.1
   * - ``6_final.odb``
     - ``29699350ca5154d2``
     - ``29699350ca5154d2``
   * - ``1_2_yosys.v``
     - ``a6e6b825d919c93e``
     - ``a6e6b825d919c93e``
   * - ``6_final.gds``
     - ``112c1b50bfb5a1ef``
     - ``487fafbbb4418bad``

An earlier clean build of commit ``a07fc48``, which made the same change to
the stream and no other to the build, gave the same three checksums
(``487fafbbb4418bad`` for the stream), ended ``SIGNOFF PASS`` with every own
check passing after 7,540 s, and is the build that the record "Timing views
against the flat block" times. ``flow/stream_out.py`` run on the released
1.0 stream gave the same stream checksum, so one database gives one stream.

``scripts/compare_streams.py`` takes the XOR of every layer of two streams
under the top cell, flattened, and compares their labels. Between the
released 1.0 stream and the 1.1 stream it printed, after 4 minutes::

   streams: no shape or label differs on 43 layers (16685717 shapes in the first)

On a copy of the undated 1.0 stream with one shape of layer 20/0 in the top
cell moved by 20 database units it failed::

   FAIL: layer 20/0: 3 shapes in the XOR, 0 labels in one stream only
   streams: 1 layers differ

Views
-----

The hand-off views are those of the record "Timing views against the flat
block": an early and a late library at each corner with the block's derates
in their arcs, and the written constraints of both modes, which now begin
with their units. On the views of the build of commit ``a07fc48``, ``make
views-check-broken`` broke each view in turn and each check failed, the
comparison on a late library put in the early one's place among them::

   early_library_late: the compare check failed, FAIL: apb_paddr[0] hold: 191.53 ps through the model, 189.26 ps flat, 2.27 better

What went unchecked
-------------------

The stream's XOR compares shapes and labels under the top cell. It does not
compare the layouts of the arrays and the sensor, which the stream holds as
placed cells without layout in both releases. The comparison of the models
with the flat block runs at SS and FF only, as the record "Timing views
against the flat block" says with its other limits. The release keeps the
open items of "Pickaxe-MMU", section "Open".
