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
power-on, was reviewed before its patch was written. The review was held
apart from the design of the change and worked only from the interface
specification's sections Configuration copies and Resets and the change's
plan, which gave its logic, the crossing it adds and where its cells go.
The review worked power-on in both orders, each reset alone during a reload
and during a refill, both resets overlapping, and each reset alone in
mid-traffic. It found the fault E1 in the release rule and the margin E2,
and noted E3. The runs named are those of the change's bench
(``make eco-bench``), its four-state reset check and the change's layout
run.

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
     - No change to the logic. The change's constraints bound both paths,
       and the change's layout run reports their arrivals against
       ``presetn``'s.
     - record "Power-on reset order as an ECO", timing of the crossings
     - passed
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
     - reasoning only, no run
   * - ``rst_n`` alone, during a reload or a refill or in mid-traffic
     - ``test=reset_core``, ``test=reset_overlap``
   * - ``presetn`` alone, during a reload or a refill or in mid-traffic
     - ``test=reset_apb``, ``test=reset_overlap``
   * - Both resets overlapping, released in either order
     - ``test=reset_overlap``
   * - The first cycle after each reset
     - ``test=reset_core``, ``test=reset_apb``
