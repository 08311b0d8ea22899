Design review
=============

The plan was reviewed before design work, from the requirements and the
plan alone. Each finding below was shown with a failing case, and the plan
was changed before the RTL was written. A row is passed when its covering
run passes on the current RTL. The bench's runs are those of
``signoff run --only lock,design,bench``. A row that rests on placed timing or
on the floorplan check stays open until those runs are made.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 28 18 12

   * - item
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - Registers at edges 0 to 6 put a hit's response on the pins in cycle 7,
       one over the limit.
     - high
     - Latency counted pin to pin. The four-way merge and concatenation feed
       the response register at edge 5, and the multiple-hit check sits
       beside the tag compare.
     - ``test=workload`` (hit latency figure, 6 cycles, and an assertion on
       every hit)
     - passed
   * - R2
     - Skid buffers with arbitration after acceptance stayed full under load,
       and accepted hits took 8 cycles or more.
     - high
     - ``req_ready`` is the registered grant of the next slot. An install
       reserves its slot a cycle ahead, I and D alternate, and an accepted
       request never waits.
     - ``test=workload`` (lookup rate figure, 100 %, and hit latency)
     - passed
   * - R3
     - Two D misses on one page joined one walk whose install carried one
       response, so the second was never answered.
     - high
     - A walk holds at most one I and one D requester, both answered from the
       install slot. A further same-port miss answers retry.
     - ``test=collisions`` (three same-page misses from one port and one from
       the other)
     - passed
   * - R4
     - An APB reset returned the base to its default, the core loaded it, and
       later walks answered done from the wrong directory.
     - high
     - The core owns the configuration in use. An APB reset leaves it alone
       and the APB registers are refilled from it.
     - ``test=reset_apb``
     - passed
   * - R5
     - A hint had no result format, no dropped status and no way to wait for
       ``hint_rsp_ready`` inside a pipeline that cannot stall.
     - medium
     - One hint and one page at a time, one result per page held until taken,
       with the statuses page, last, dropped and error.
     - ``test=hint``
     - passed
   * - R6
     - The hint port's parity covered the frame's own bytes and was
       regenerated after the merge, so a merge fault left with good parity.
     - medium
     - The frame's parity is stored and carried in the real address's lanes
       and both ports use them. ``hint_rsp_frame_par`` has six bits.
     - ``test=errors`` (merge-parity injection seen on the L1 and hint ports)
     - passed
   * - R7
     - A walk that read the old leaf before a purge installed it after
       initialization had passed its set. The walk cache had the same hole.
     - medium
     - Walks in flight at a purge install nothing in the TLB or the walk cache
       and answer retry.
     - ``test=purge`` (purge during a walk, retried request checked against
       the changed table)
     - passed
   * - R8
     - Synchronous resets act two or three edges after the pin falls, and a
       ready could rise meanwhile and accept a transfer into logic being
       reset.
     - medium
     - Each ready output is gated by its raw reset pin through one gate,
       bounded as an asynchronous path. The flow's cell list allows scan flops
       and clock gates.
     - ``test=reset_core``, ``test=reset_apb`` (a request in the cycle the
       reset falls and in the first cycle after it ends)
     - passed
   * - R9
     - The stack of bands was 152 um high before halos, taller than a core of
       about 150 um.
     - medium
     - Rows, gap and north band take 112 um and the south band the rest, 34
       to 38 um.
     - placement run of the record "Placement at WALK_SLOTS 6" (placed
       utilization 53.9 % in a core 145.26 um high), floorplan check in
       CI, final run of the record "Clock slew at the leaves of the gated
       trees" (finished utilization 53.2 %)
     - passed
   * - R10
     - The walk step's 64-bit add and residue check came to about 1,250 ps
       against a 1,111 ps period at SS.
     - medium
     - The sum is registered and its residue checked in the next stage, beside
       the lockstep compare. The request still leaves at edge 4.
     - final run of the record "Clock slew at the leaves of the gated trees"
       (extracted timing at SS), ``test=workload`` (walk step figure,
       5 cycles)
     - passed (routed at SS with +8.3 ps of setup slack, walk step 5
       cycles)

The review also checked and found sound the south pin count and pitch, the
sensor's distance from the center, four slices within the width, the index
and SRAM-read stages at SS, the port budgets, the port-register skew, the
drop at the planned bump pitch and strap cover, the 3-bit L2 id for six slots,
and the cell and SLVT estimates. The drop was not borne out by the first
layout, whose M8 stopped at every array (6.74 % on ``VDD``). With M8 carried
across the array field the final run of the record "Clock slew at the leaves
of the gated trees" measured 1.17 % on ``VDD`` and 1.60 % on ``VSS``. The
first synthesis has since put the cells below the estimate at every legal
size, and the design takes six walk slots (design specification, section
Size).

Second review
-------------

A second review of the plan worked through hazards that cross the units.

.. list-table::
   :header-rows: 1
   :widths: 5 29 32 22 12

   * - case
     - failing case
     - rule adopted
     - covered by
     - status
   * - 1
     - Flat synthesis can merge the two identical walkers into one, and the
       lockstep compare then checks one copy against itself.
     - Each walker stays its own hierarchy through synthesis and repair, with
       no logic shared. A script checks that the final netlist holds two
       complete walkers with equal flop counts.
     - ``scripts/check_walkers.py`` on the final netlist. On the floorplan
       database of a trial run at ``WALK_SLOTS`` 4 (record "Placement at
       WALK_SLOTS 6") it passed with 6,569 and 6,722 cells and 1,019 flops
       in each walker, and it failed on a copy with three of walker B's
       flops removed. On the globally routed database at six slots, after
       repair (record "First pass through scan, clock tree and routing"),
       it passed with 8,214 and 8,348 cells and 1,292 flops in each walker
       (``make check-walkers``). On the database of the final run of the
       record "Clock slew at the leaves of the gated trees" it passed with
       8,167 and 8,412 cells and 1,292 flops in each walker.
     - passed
   * - 2
     - A lookup already in the pipeline when a purge is accepted misses and
       starts a walk. The walk cache still holds the old table origin, and
       the walk reinstalls the stale translation after initialization.
     - From purge acceptance until initialization ends a miss allocates no
       walk and answers retry.
     - ``test=purge``, lookup pipeline model (``make model``)
     - passed
   * - 3
     - With overlapping resets each configuration copy waits to be restored
       from the other, and neither ever becomes valid.
     - Each copy has a valid flag. A copy is restored from the other only if
       that one is valid, and otherwise takes the reset values. The APB side
       answers the core at once, the core answers the APB only when valid.
     - ``test=reset_overlap``
     - passed
   * - 4
     - A fault on one array's address pins reads another set's word, whose
       ECC and parity are clean, and returns that set's frame as done.
     - Every tag and data word stores the parity of its set index, which is
       compared with the request's index parity on the hit way.
     - ``test=errors`` (index-parity injection)
     - passed
   * - 5
     - A request with VA bits 63 to 57 set can match a tag, which holds only
       bits 56 to 20, and hit instead of faulting.
     - The front end checks those bits and answers fault whatever the TLB
       holds, with the hit forced off. A hint drops such a page, including a
       region that counts past bit 56.
     - ``test=miss``, ``test=hint``
     - passed
   * - 6
     - The directory base takes two APB writes, and a walk between them reads
       from a mixed address.
     - The base is held in the APB registers and reaches the core only with a
       purge, while the ports are closed, or with the reload after a core
       reset.
     - ``test=purge``, ``test=reset_core``
     - passed

Protocol models
---------------

The Murphi models of the walk messages and of the lookup pipeline found the
faults below in the miss handler's protocol after the reviews. Each rule is
now part of the design specification and of both models, and ``make model``
passes with it. Each has a directed case in ``test=review``, which passes.

.. list-table::
   :header-rows: 1
   :widths: 5 29 32 22 12

   * - case
     - failing case
     - rule adopted
     - covered by
     - status
   * - M1
     - A miss in stage 4 in the cycle that a purge is accepted allocates a
       walk that the purge does not mark. The walk reads the walk cache
       before initialization and installs the old translation.
     - The miss handler answers retry and starts no walk in the cycle of
       acceptance as well.
     - ``test=review`` (acceptance swept over cycles 2 to 6 of a miss, answer
       retry or the new frame), ``make model``
     - passed
   * - M2
     - A walk start and ``walk_purge`` in one cycle leave the walk purged in
       the walk table but not in the walk unit, which goes on fetching and
       fills the walk cache.
     - ``walk_purge`` also marks a slot whose walk start arrives in the same
       cycle.
     - ``test=review`` (acceptance in cycles 4 to 6, at most the one
       outstanding fetch, next walk in the region reads the directory),
       ``make model``
     - passed
   * - M3
     - A hint accepted as an install reserves its slot takes that slot, which
       no port was granted, and the hint page and the install claim one
       request register.
     - A hint page takes only a slot granted to a port whose valid is low in
       it, never an install, initialization or closed slot.
     - ``test=review`` (hint accepted in each of the three cycles around an
       install), ``make model``
     - passed
   * - M4
     - A lookup that read a set before an install's write allocates a walk
       with the way written still invalid, and that walk later evicts the new
       page while another way is free.
     - The install marks the way valid in every busy entry of the set,
       including one allocated on the same edge, and in the lookups of the set
       in stages 2 to 4.
     - ``test=review`` (second page of the set sent in each of the four slots
       before the install), ``make model``
     - passed
   * - M5
     - With the valid mark alone, an uncorrectable mark left on the way
       written still outranks an invalid way, and the second install evicts
       the first page.
     - The install's mark also clears the way's uncorrectable mark.
     - ``test=review`` (TLB_DOUBLE injection, two walks to one set,
       UNCORRECTABLE_COUNT 2, one for each lookup that read the bad word),
       ``make model``
     - passed
   * - M6
     - A walk fills the walk cache from a level-3 entry on the edge at which
       the purge is accepted.
     - No fetch starts on or after the edge of ``walk_purge``. A fill
       already registered still writes on that edge, and the initialization
       that follows the purge clears it before any walk can read the walk
       cache again.
     - ``test=review`` (acceptance swept from the level-3 response to the
       level-2 fetch), ``make model``
     - passed

Power-on reset order
--------------------

The change of release 1.2, which lets either reset be released first at
power-on, was reviewed before its patch was written. This section keeps that
review as it was held, and its rows now name the runs of release 2.0, which
folds the change into the RTL (next section). The review was held
apart from the design of the change and worked only from the interface
specification's sections Configuration copies and Resets and the change's
plan, which gave its logic, the crossing it adds and where its cells go.
The review worked power-on in both orders, each reset alone during a reload
and during a refill, both resets overlapping, and each reset alone in
mid-traffic. It found the fault E1 in the release rule and the margin E2,
and noted E3. The runs named are those of the bench and the four-state reset
check, which carry the change's power-on cases from release 2.0 on.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 28 18 12

   * - item
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - E1
     - ``clk`` starts only after ``presetn`` has been released. The APB side
       refills from the core's acknowledge and response flops before any
       core flop is reset, and the core's reload later loads that copy
       flagged valid. Both copies end equal and unknown.
     - high
     - The power-on rule requires both resets to be held low, each for three
       cycles of its own clock with that clock running, before either is
       released. No logic can see the core's flops before ``clk`` runs.
     - interface specification, Resets; every ``apb_first`` run keeps
       ``rst_n`` low for at least 31 ns with ``clk`` running before
       ``presetn`` rises
     - passed
   * - E2
     - ``presetn`` rises just after the ``pclk`` edge that resets the APB
       flops. The third flop on ``clk`` then holds the core off only if the
       APB side's acknowledge and request reach the core's first synchronizer
       stages within about one ``clk`` period of ``presetn`` reaching the new
       first flop, ``pclk`` insertion included.
     - medium
     - In release 1.2, no change to the logic. Its constraints bound both
       paths, and its layout run reported their arrivals against
       ``presetn``'s. The review of release 2.0 showed that this margin also
       needs ``presetn`` to reach the APB side's reset synchronizer early
       enough, which 1.2's run did not time (item P1). Release 2.0 opens the
       gate on the APB side's own reset instead.
     - record "Power-on reset order as an ECO" for 1.2; for 2.0, item P1
     - passed in 1.2 as measured; replaced by P1's fix in 2.0
   * - E3
     - ``presetn`` falls during a reload after the APB side has answered.
       Release 1.1 could load that answer, and the change discards it and
       loads the reset values once the APB side has been reset.
     - low
     - None. The specification allows either outcome in that window, and the
       two copies end equal.
     - ``test=reset_overlap``
     - passed

The review found these cases sound, and each is covered as named.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - case
     - covered by
   * - Power-on, ``rst_n`` released before ``presetn``'s third ``pclk`` edge
     - ``test=miss`` and ``test=purge`` (3.6 ns), four-state check in
       ``core_first``
   * - Power-on, ``rst_n`` released long before ``presetn``
     - ``test=hint``, ``test=errors``, ``test=collisions``
   * - Power-on, ``presetn`` released first, by any margin
     - ``test=reset_core``, ``test=reset_apb``, ``test=apb``,
       ``test=random``, ``test=review``
   * - The new first flop resolving a cycle late
     - reasoning only in 1.2; in 2.0, the sweeps of item P1 with ``presetn``
       reaching the core up to 1.111 ns late
   * - ``rst_n`` alone, during a reload or a refill or in mid-traffic
     - ``test=reset_core``, ``test=reset_overlap``
   * - ``presetn`` alone, during a reload or a refill or in mid-traffic
     - ``test=reset_apb``, ``test=reset_overlap``
   * - Both resets overlapping, released in either order
     - ``test=reset_overlap``
   * - The first cycle after each reset
     - ``test=reset_core``, ``test=reset_apb``


Power-on reset order in the RTL
-------------------------------

Release 2.0 folds the change of release 1.2 into the RTL. Its plan was
reviewed before the RTL was changed, by a helper that had no part in the
change. It was given the design specification's sections Clocks, modes and
resets and Test, the interface specification's sections Clocks, resets and
scan, Configuration copies and Resets, and the plan, which took 1.2's logic
as it stood with its three flops behind ``pickaxe_reset_synchronizer``. It
worked power-on in both orders, each reset alone in mid-traffic and during a
reload or refill, both resets overlapping, and scan shift and capture across
the new flops, and showed each fault in an Icarus simulation of a scratch copy
of the control unit with delays on the reset paths. It found P1. The plan was
changed twice, and each change was given to a new helper with the earlier
reports and benches, which ran every earlier sweep again on it. The second
found P2, and the third found P3 and P4 and ran the sweeps in the table below
on the final design.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 28 18 12

   * - item
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - P1
     - ``presetn`` reaches ``u_apb_reset`` 1.5 ns after the core's first flop
       on ``clk``, just after a ``pclk`` edge. The APB flops are then reset a
       ``pclk`` cycle later than the three flops assume, and the core takes
       an unknown acknowledge at 35.4 ns. With definite power-on values and
       7 to 9 ns of such delay, 27 of 96 runs end with both copies set from
       the APB side's power-on values. Nothing in 1.2's constraints bounds it.
     - high
     - The core also watches the APB side's own synchronized reset, through
       ``u_control.u_apb_reset_sync``, and takes nothing from the APB side
       until that reset has ended.
     - the second and third reviews' sweeps with up to 10 ns of delay
     - passed
   * - P2
     - With P1's fix alone, and ``presetn`` reaching ``u_apb_reset`` 9.5 to
       10 ns late, the APB side's reset rises only after the core has seen
       the pin rise, and the gate is open for one ``clk`` edge in between.
       63 of 6,400 runs with definite power-on values end with a wrong copy.
       The view of the APB side's reset was also cleared by ``rst_n``, so
       ``rst_n`` released just after ``presetn`` left the gate open before
       the APB flops were reset, by a margin that no bound held.
     - high
     - The flop ``apb_reset_awaited`` is set while the core sees the pin low
       and cleared once it has seen the APB side's reset. The gate stays shut
       while any of the three is high, and none of them takes ``rst_n``.
     - the third review's 12,800 runs of this sweep
     - passed
   * - P3
     - ``clk`` starts only after ``presetn`` has risen and the APB side's
       reset has ended. The core never sees that reset, and
       ``apb_reset_awaited`` can power up set and never clear, so the reload
       never ends and the ports stay shut. A lone ``presetn`` pulse that
       meets a ``clk`` edge but no ``pclk`` edge does the same.
     - low
     - None. Both cases break the power-on rule. Item E1 excludes a ``clk``
       that starts only after ``presetn`` has risen, and a pulse shorter than
       three ``pclk`` cycles is no reset. A ``clk`` stopped across the end
       of the APB side's reset does the same. The core then waits for good
       rather than loading unknown values as release 1.2 would, and a
       ``presetn`` given by the rule ends the wait. The integration notes
       say so.
     - the third review's late-clock runs (90 of 204 hang) and pulse runs
       (64 of 168 hang)
     - open, outside the rule
   * - P4
     - The specification still named 1.2's three flops, said only two
       things cross between the clocks and that every flop has a reset of
       its own, and the Resets section had no 2.0 row.
     - low
     - The specification, the interface specification and the integration
       notes describe 2.0.
     - reading only
     - passed

Margins and weaknesses found on the way, none of them a fault, are these.
When ``presetn`` falls in mid-traffic, the gate drops the core's access
acknowledge while the APB request may still be up, and the four-phase
handshake holds only because the APB side is reset before the gate opens
again. The core's view of ``presetn`` is set at least two ``clk`` edges
before the core leaves reset at power-on, and one of them is lost if
``presetn`` reaches ``u_core_apb_reset`` more than a cycle after ``rst_n``
reaches ``u_core_reset``, which the bound of one period on both paths
prevents. Scan was reasoned only. All five new flops are chain flops, the two
synchronizers' stages stay paired on their chains, and ``apb_reset_awaited``
is seen through the crossings' gates. A test that leaves
``apb_reset_awaited`` set needs ``presetn`` by the rule before functional
use, which the APB flops need after scan anyway.

The third review ran these sweeps on the final design, in Icarus on the
control unit and its crossings, with a latch model in place of the clock gate
cell. No gate-level, scan or timing run was part of the review.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - sweep
     - runs
     - result
   * - P2's sweep, definite and unknown power-on values
     - 12,800
     - all pass
   * - P1's failing cases and skew sweeps, APB reset path 0 and 1.1 ns
     - 914
     - all pass
   * - unknown power-on state with a monitor on the new flop, both paths
     - 1,134
     - no unknown taken
   * - power-on in both orders, the first review's cases
     - 252
     - all pass
   * - mid-traffic and overlapping resets, both paths
     - 686
     - all pass
   * - reloads and refills, ``presetn`` alone included, both paths
     - 1,170
     - all pass
   * - ``presetn`` first, core's view late, and four-cycle orders
     - 47,680
     - all pass
   * - long margins either way, and ``rst_n`` pulses while ``presetn`` is
       low or has just risen
     - 8,640
     - all pass
   * - ``clk`` starting late, and every power-on state of the five flops
     - 236
     - 111 hang (P3)
   * - lone ``presetn`` pulses of 0.8 to 20 ns in traffic
     - 168
     - 64 hang (P3)

A mutant that holds ``u_core_apb_reset`` released survives the bench in
sign-off's mutant run of 2.0, since the core needs the pin's view only when
the APB side powers up released, and a two-state simulation reaches that from
few random starts. A sweep of 96 random starts of the ``miss`` stream at
3.6 ns on the RTL caught it in 7 and passed all 96 on the design. The bench
cannot take such a start, because sign-off allows twelve runs and simulates
the mutant on the netlist that Yosys reads, whose random start differs. The
four-state reset check on the RTL as elaborated catches it, failing in
``core_first`` with every ready output unknown, and it stays listed as a
survivor (record "Release 2.0").
