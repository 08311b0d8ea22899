Repairs of the walk unit, the install path and the register crossing
====================================================================

Five defects of release 2.0's RTL and constraints, as it stood at commit
``ebbac4d``, were repaired at their causes, each with a test that fails
before the repair and passes after it. The block was then laid out once with
all of them.

The defects and their repairs
-----------------------------

L2 responses that no taken fetch explains. The walker latched every
response into its entry register and matched it a cycle later against
flags that were set when a fetch was loaded into the request register, not
when the L2 controller took it. A response in the cycle before the fetch was
offered, or while it waited on the pins, was taken as its answer, and an id
of 6 or 7 selected the slot arrays out of range, so the two walkers
disagreed. The walker now matches a response at the pins, against ids below
``WALK_SLOTS`` whose fetch is outstanding from the cycle after its take, and
a purged walk keeps its slot while a fetch is offered or outstanding. The
take is registered with its slot so that the L2 pins stay off the slots'
clock gates.

A completion that entered before a purge's acceptance. The install unit
decided the write in the install slot's first cycle, while the response
merge read the walk table's purged flag again at stage 5. A purge accepted
one to four cycles after the slot entered let the page be written and the
requesters answered retry. The unit now registers the one decision made as
the slot enters and drives both the write and the answer from it.

Completion order. The walker offered its lowest finished slot, so under
misses on both ports a walk in slot 5 waited for about 21,000 cycles. It now
offers finished walks in turn after the slot taken last, so an ended walk
waits for at most the completions of the other five slots.

The register crossing under a core reset. The APB side decided ``done``
from the core's raw ``response_valid``, which the core reset cleared with
the answer at one ``clk`` edge while the synchronized acknowledge could
still be high. The APB side now decides from synchronized signals alone, the
acknowledge and a discard mark set by a core reset under the acknowledge.
The core reset reaches the answer only through the handshake, and the APB
copy takes a CHECK_ENABLE write in the cycle the core's answer is taken.
The crossings' reasons for sign-off were rewritten to match.

The arrays' and the sensor's check arcs. The constraints derated their delay
arcs by twice the usual amount and their setup and hold checks not at all.
Both modes now derate the check arcs as well.

The tests before and after
--------------------------

``make tests-2.0`` at commit ``b6042bc`` ran today's bench and the register
crossing sweep on the RTL of ``ebbac4d``. The bench failed the three runs
that hold the new directed cases, and the sweep failed 26 of 241 offsets of
the read and 26 of 241 of the refill::

   FAIL  bench        13 of 16 items passed, 24 s
   BENCH FAIL dtlb id 0 va 00000006c03972c8 asid 3d1 status 1, model says 0 (command 87) ... after: stray trial 7 in cycle r + 4 with good parity
   BENCH FAIL purge trial 9: the walk of va 0000000a0056b1f0 answered retry in cycle 24170, and a lookup accepted in cycle 24165 hit the page
   BENCH FAIL walk of va 0000000a40105028 in walk slot 5 still unanswered 48 cycles after its leaf response, at most 47 allowed
   912 passed, 52 failed
   REGISTER CROSSING FAIL

On the repaired RTL of the same commit, ``make function SIGNOFF_CORES=3``
and ``make register-crossing`` passed::

   PASS  bench        16 of 16 items passed, 46 s
   PASS  coverage     3 of 3 items passed, 50 s
   PASS  mutants      2 of 2 items passed, 152 s
   964 passed, 0 failed
   REGISTER CROSSING PASS

In development clones each repair was also run alone. The walker's repair
passed the miss and collisions runs and failed the purge run, and the
install unit's repair the other way round. Both Murphi models were brought
to the same rules, and each new or narrowed invariant was seen to fail on a
copy of the model with the defect (protocol models, section Sizes and
results).

.. list-table::
   :header-rows: 1

   * - figure
     - ``ebbac4d``
     - repaired
   * - bench
     - 13 of 16
     - 16 of 16
   * - register crossing sweep
     - 52 of 964 trials fail
     - 964 of 964 pass
   * - line coverage
     - 100 %
     - 100 %
   * - branch coverage
     - 99.75 %
     - 99.76 %
   * - mutants, all modules
     - 29 of 30
     - 29 of 30
   * - mutants, control logic
     - 20 of 20
     - 20 of 20

The coverage and mutant figures of ``ebbac4d`` are from the CI rehearsal of
commit ``41480aa``, whose RTL ``ebbac4d`` keeps (record "Release 2.0, first
build"), since its bench passes there without the new cases. The survivor is the same in both, ``u_core_apb_reset.second``
held at 1.

The layout
----------

The first layout with the repairs, a development build at commit
``9c53504``, took the new check derate of the arrays only from its
routed-block stage on, because the constraints were changed while it routed.
Its sign-off run failed hold at FF by 7.0 ps at an array's data input, which
the tree and global-route repairs had not seen, clock slew at TT at 114.1 ps
on 94 of 6,620 register clock pins, and the record check, whose figures
still came from release 1.2. Its routed check passed, the sensor area wires
included, so the obstructions 0.2 um clear of the sensor had served.

The repairs build, a clean clone of commit ``24439b1`` with an empty
``build/`` at 8 threads, built the block from the RTL with every repair and
the constraints as committed. The tree stage inserted 1,730 hold
buffers and global routing 99 more. Detailed routing ended with no
violation, and the routed-block stage needed no hold buffer::

   [INFO FLW-0942] repaired: worst setup slack 18.0 ps, worst hold slack 1.6 ps
   [INFO FLW-0952] extracted after the repair: slowest register clock pin 109.6 ps at u_translate.u_miss.g_entry[3].u_entry.waiting_offset[1]$_SDFFE_PN0P_/CLK

Its sign-off run was made with ``--record`` in place of the plain run of
``make signoff``, so that ``runs/signoff.csv`` holds this block's figures,
and the own checks of ``make signoff`` ran on its results and passed. Every
check passed but clock slew::

   SIGNOFF FAIL pickaxe_mmu (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, levels, faults, record
   fail slew/func/TT: 107.5 ps (at most 60), u_translate.u_miss.g_entry[3].u_entry.waiting_offset[1]$_SDFFE_PN0P_/CLK; 107 of 6620 pins over
   OWN CHECKS EXIT 0

The slow pins hang on five BUFx12 leaf drivers of 24 registers each, which
the tree builds for the gated clocks of miss-handler entries 0, 1, 3, 4 and
5. Release 2.0's first build had two such leaves of 18 registers at 61.7 ps.
The cause in the tree stage was not read, and the miss stands in
``signoff/pending`` with its figure.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2, ECO run
     - repairs build
   * - setup worst slack at SS
     - +9.7 ps
     - +18.0 ps
   * - hold worst slack at FF
     - +4.3 ps
     - +1.6 ps, at an array's input (an estimate)
   * - cells in the final block
     - 44,968
     - 44,605
   * - SLVT share
     - 12.4 %
     - 12.2 %
   * - clock slew at TT
     - 54.1 ps
     - 107.5 ps
   * - port registers against their mean
     - 38.7 ps
     - 39.0 ps
   * - hold buffers after the tree
     - 1,050 (release 1.0's tree)
     - 1,730
   * - static drop, worse of ``VDD`` and ``VSS``
     - 1.59 %
     - 1.60 %

What was not run on this block: ``signoff run --release``, ``make views``,
the LEF comparison with release 1.2, the scan wiring length and the
checksums. ``make signoff`` at commit ``73b2c5f`` in the same clone, with the
clock slew row in ``signoff/pending`` and the recorded figures, ended with
exit status 0::

   SIGNOFF OPEN pickaxe_mmu (not signed off): 29 passed; open: clocks; not applicable: frozen, antenna, levels, faults

Two corrections to the interface specification
-----------------------------------------------

Two sentences of the interface specification described these repairs
differently from what the RTL does. In both the behaviour meets the
requirements, so the documents were corrected and the RTL was left as it is.
No test or layout was run for them.

A kept APB answer. In a simulation of the whole block, which is not among
the project's tests, an ERROR_LOG read with an event
in the log (0x830000EF) was answered by the core, whose acknowledge rose on
``clk`` at about 1118 ns. ``rst_n`` fell at about 1124 ns and the core reset
acted at the ``clk`` edge of 1126 ns, setting the discard mark under the
acknowledge. The acknowledge had reached its ``pclk`` synchronizer at the
edge of 1125 ns and the discard mark reached its own at 1135 ns, so the APB
side took the answer at 1145 ns and the access completed at 1155 ns, the
third ``pclk`` edge after the reset acted. By the handshake that is the
latest, since the acknowledge rises at the latest in the last ``clk`` cycle
before the reset acts and the discard mark at the acting edge. The sentence
had counted the edge of the take. Section APB registers now gives the third
edge, and the two rows of the table of meeting requests that said an access
always waits for the core name the kept answer as the exception.

The round-robin counter under a purge. In another simulation outside the
project's tests, with set S full, a D-port miss to a
new page of S walked and ended done, and a COMMAND write of 1 accepted in
the cycle of the take or the next made its completion slot purged. The slot
answered retry and wrote nothing, but the counter had advanced, because the
install unit advances it at the take from the walk table's status, before
the purge decision made as the slot enters. The next install into the full
set then replaced the way after the one that the rule named. No requirement
sets a victim policy, so section Install now says that the counter advances
when the completion is taken, and so also for a completion that a purge then
makes purged.
