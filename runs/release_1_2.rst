Release 1.2
===========

Release 1.2 is release 1.1's layout with the power-on reset change applied
as an ECO on its database (record "Power-on reset order as an ECO"), and a
bench whose array models can invert one bit of a data word as it is read
(record "Single-bit errors in data words"). Its commit is ``e737e4a``,
which adds to commit ``1ad0611``, the commit of the first release runs, the
change's four-state check on the RTL as Yosys elaborates it (record
"Power-on in either order"). The RTL, the constraints and every script that builds the released layout are
those of release 1.1, so ``make`` still builds release 1.0's database. The
change is two patches in ``eco/``, applied to a copy of the sources, and a
script on the released database.

Runs
----

A clean clone of commit ``0db432a``, with ``build/`` linked to an empty
folder, ran ``make gds`` with 8 threads. It took 73 minutes from synthesis to
the stream and gave the checksums of the table below for the released
layout. The clone was then brought forward to commit ``1ad0611``. The
commits between change only the ECO's scripts, the view comparison, the order
in which the make file includes its parts, ``runs/signoff.csv`` and
documents, so ``make signoff SIGNOFF_CORES=8`` found every stage of the
released layout up to date by the content of its inputs. It laid the
patched sources, ran the ECO, synthesized the patched RTL, ran both sign-off
configurations and every own check on both, and ended with exit status 0
after 2,318 s::

   SIGNOFF PASS pickaxe_mmu: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF OPEN pickaxe_mmu_reset_order (not signed off): 30 passed; open: equiv; not applicable: antenna, levels, faults
   REGISTER CONE PASS: 1 registers

The ECO printed the lines of its development run on commit ``fbb6f5e``, the
same 11 fill cells removed, 13 nets routed and no marker of the change in its
check::

   [INFO FLW-0962] 0 markers that the change made:
   [INFO FLW-0958] changed: worst setup slack 10.7 ps, worst hold slack 4.3 ps

On both databases the own checks printed ``routed check passed: 11 of 11
items``, ``PASS  VDD_SNS drop: 0.075% of the supply (at most 2)``, ``walkers
PASS`` and the scan flush ``PASS`` over 6,598 flops on nine chains. The
four-state check printed ``RESET STATES PASS`` on the released RTL and ``RESET
STATES PASS in power-on ordered and core_first`` on the change's RTL, its
synthesized netlist and the ECO's final netlist. The one open item of the
ECO's configuration is the undecided register of the record "Power-on reset
order as an ECO", which the register cone check proved.

A second clean clone, checked out at commit ``1ad0611`` itself with
``build/`` linked to an empty folder, then ran ``make signoff
SIGNOFF_CORES=8`` alone on the machine. The flow took 74 minutes from
synthesis to the released layout's stream and 9 more for the ECO, and gave
the same five checksums as the table below. It ended with exit status 0
after 6,802 s, with the same verdicts and every own check passing::

   SIGNOFF PASS pickaxe_mmu: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF OPEN pickaxe_mmu_reset_order (not signed off): 30 passed; open: equiv; not applicable: antenna, levels, faults
   REGISTER CONE PASS: 1 registers

On the first clone's results, ``signoff run --release`` applied the release bars to
each configuration, side by side with 7 threads each. The released layout's
run ended ``SIGNOFF PASS`` after 800 s, and the ECO's run failed after 785 s
on its open item, since a release allows none::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS pickaxe_mmu: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL pickaxe_mmu_reset_order (not signed off): 30 passed; failed: equiv; not applicable: antenna, levels, faults

Both reports hold ``"release": true`` and an empty ``not_run`` list. The
record check compared each run's figures with ``runs/signoff.csv`` and found
all 18 of each equal.

``make views`` in the same clone built every view from the ECO's database
and read each back, with ``-j3`` and two threads a session, and ended with
exit status 0 after 498 s::

   compare SS func: every port within +1.0 and -10.0 ps of the flat block
   compare SS shift: every port within +1.0 and -10.0 ps of the flat block
   compare FF func: every port within +1.0 and -10.0 ps of the flat block
   compare FF shift: every port within +1.0 and -10.0 ps of the flat block
   views: every read-back check passed (gds abstract model netlist parasitics compare)

Across all ports the models lie from 5.28 ps worse to 0.56 ps better than the
flat block, as for release 1.1. ``make views-check-broken`` on the
development run's views saw each read-back check fail on its broken copy,
the comparison's on an early library taken as the late one.

A CI rehearsal of commit ``1ad0611``, a clean clone run by ``.ci/run`` under
``env -i`` with an empty ``HOME``, passed in 599 s. It now runs the change's
lock, design and bench groups beside the released design's function group.

Commit ``e737e4a``
------------------

A third clean clone, at commit ``e737e4a`` with ``build/`` linked to an empty
folder, ran ``make signoff SIGNOFF_CORES=8``. A CI rehearsal of the same
commit ran beside it for its first 13 minutes. It ended with exit status 0
after 7,681 s with the verdicts of the second clone, the five checksums of
the table below and every own check passing on both layouts. The change's
four-state check printed ``RESET STATES PASS in power-on ordered and
core_first`` four times, on its RTL as written and as elaborated, on its
synthesized netlist and on the ECO's final netlist::

   SIGNOFF PASS pickaxe_mmu: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF OPEN pickaxe_mmu_reset_order (not signed off): 30 passed; open: equiv; not applicable: antenna, levels, faults
   REGISTER CONE PASS: 1 registers

On its results ``signoff run --release`` ran on each configuration side by
side with 7 threads each, for about 14 minutes. The released layout's run
ended ``SIGNOFF PASS`` and the ECO's failed on its open item, as at
``1ad0611``, both with ``"release": true``, an empty ``not_run`` list and the
record check finding all 18 figures equal::

   SIGNOFF PASS pickaxe_mmu: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF FAIL pickaxe_mmu_reset_order (not signed off): 30 passed; failed: equiv; not applicable: antenna, levels, faults

``make views -j3 VIEWS_THREADS=2`` in the same clone built every view from
the ECO's database and read each back, and ended with exit status 0 after
635 s, every port at SS and FF in both modes within the comparison's bounds
and the models again 5.28 ps worse to 0.56 ps better than the flat block::

   views: every read-back check passed (gds abstract model netlist parasitics compare)

The CI rehearsal, a clean clone run by ``.ci/run`` under ``env -i`` with an
empty ``HOME`` and ``SIGNOFF_CORES=6``, passed in 784 s with the change's
four-state check on its RTL as written and as elaborated added.

Checksums
---------

SHA-256, first 16 digits. The released layout's database, netlist and stream
are those of release 1.1. The ECO's database and stream equal those of its
development run. Its synthesized netlist differs from the development run's
only in the source paths of its attributes, which name the build folder.

.. list-table::
   :header-rows: 1

   * - result
     - release 1.1
     - release 1.2, released layout
     - release 1.2, ECO
   * - ``6_final.odb``
     - 29699350ca5154d2
     - 29699350ca5154d2
     - 34eccd2c45cb281a
   * - ``1_2_yosys.v``
     - a6e6b825d919c93e
     - a6e6b825d919c93e
     - 0d97ba75461a1798 (patched RTL)
   * - ``6_final.gds``
     - 487fafbbb4418bad
     - 487fafbbb4418bad
     - 603834ad1c8544b4

What failed or went unchecked
-----------------------------

The ECO's configuration ends ``SIGNOFF OPEN``, not ``SIGNOFF PASS``, for the
one register that sign-off's equivalence check leaves undecided, and its
release run fails for the same reason. The released layout's stages were
built at commit ``0db432a`` and found up to date at ``1ad0611``, so the first
clone did not start ``make signoff`` from an empty ``build/``. The second
clone, which did, is the release build of ``1ad0611``, and the third that of
``e737e4a``. The four-state check on 1.1's RTL as written cannot fail. On the
RTL as Yosys elaborates it and on 1.1's netlist it does.
