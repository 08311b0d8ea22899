Protocol models
===============

Two Murphi models check the miss handler's protocols before its RTL is
written. The walk message model follows one walk from the L1 miss through the
walk unit, the L2 port and the install, with every message as a separate
event. The lookup pipeline model follows the same protocol cycle by cycle
through the slot arbiter, the six stages, the walk table and the install
slot. Both run with ``make -C model/murphi``, which generates C with rumur,
compiles it with ``cc -O2 -mcx16`` and runs each verifier for at most 300 s on
four threads. Generated files go to ``build/model`` (variable ``BUILD``).

Walk message model
------------------

``model/murphi/walk_messages.m`` has two L1 ports, two pages in one set, two
walk slots, one walk-cache entry for the 1 GB region of both pages, and an L2
controller that takes each fetch at some time after it is offered and answers
each fetch it took once, in any order, with a table entry, a leaf, an absent
entry or bad data. A response whose id has no fetch taken by the L2 controller
can arrive at any time, with the id of a walk slot or with an id of no walk
slot, and carries a table entry. A lookup and an install are single events
here, since their timing is the other model's subject. A walk is folded into
three fetches (directory, levels 5 to 3, levels 2 and 1). The level-3 fetch
fills the walk cache, and a walk-cache hit skips to the last fetch. Every good
response may also carry a residue, address-parity or lockstep mismatch.

Walk starts and the walk-cache initialization reach the walk unit in the
order the miss handler sent them. A message that the receiving state does not
expect stops the check, for example a walk start for a busy slot, an L2
response for a slot with no request, or a completion for a free entry.

The model checks that every accepted request is answered exactly once with its
own page, that each walk holds at most one L2 request, that a walk repeats a
failed fetch once and restarts at most twice, that the walk table and the walk
unit agree on which walks are purged, and that nothing fetched before a purge
reaches the TLB, the walk cache or a done response. It checks that an ended
walk waits for at most the completions of the other ``WALK_SLOTS`` - 1 walk
slots before its own install. On the L2 port it checks that the walk unit
takes a response as an answer only for a fetch that the L2 controller took,
that the L2 controller never holds two fetches with one id, and that a walk
slot stays busy while its fetch is offered or outstanding, purged or not. Its
liveness property requires that from every state a state is reachable in which
no request is outstanding.

Lookup pipeline model
---------------------

``model/murphi/lookup_pipeline.m`` advances one clock cycle per rule. The
registered grant, the request register, stages 1 to 5, the walk table, the
walk unit's slots, the install unit and the hint unit load together at the
closing edge, each from the values before it. The TLB is one set of two ways.
A lookup reads the set at edge 1 of its slot, an install writes it at edge 1
of its slot, a miss consults the walk table in stage 4 and the table loads at
the edge ending stage 4, and the install's responses leave at edge 5, after
which its entry is free. No other stall or bypass is modeled.

A walk is a walk-unit slot that finishes after any number of cycles, with
status done, or retry when it was purged. An install may write a word with a
double-bit error (as the TLB_DOUBLE injection does), so later lookups see that
way as uncorrectable. The hint unit takes a two-page region and looks up one
page at a time in slots that the granted port leaves unused.

Besides the properties of the walk message model, this model checks that no
page is held twice in a set, that an install never evicts a valid way while
the set has an invalid one, that at most one hint page is in flight and hint
results come in ascending order, and that no lookup or hint page entering
after a purge is answered from a translation older than the purge. A
completion slot that entered the pipeline before a purge's acceptance may
still answer done with a translation from before the purge. The model checks
that such a slot writes its page and answers its walk's outcome, that one
entering at or after acceptance writes nothing and answers retry, and that a
written page is never answered retry. Progress is checked by invariants that
hold in every state: each accepted request is in the pipeline or recorded in a
walk, each busy entry has a walk, a reported completion or an install slot
behind it, each finished walk has an entry to install, and a started
initialization has its write slot granted or in the pipeline.

Sizes and results
-----------------

The results are from ``make model`` with Rumur 2025.02.02 at commit
``f31f720``. Memory is the peak resident size of a second run of the same
binaries.

.. list-table::
   :header-rows: 1

   * - item
     - walk message model
     - lookup pipeline model
   * - pages, sets, ways
     - 2, 1, TLB as a set of pages
     - 2, 1, 2
   * - walk slots
     - 2
     - 2
   * - ids on the I and D ports
     - 1 and 2
     - 1 and 2
   * - bound per run
     - 3 L1 requests, 1 purge
     - 4 L1 requests, 1 hint, 1 purge
   * - states
     - 12,069,714
     - 8,934,559
   * - run time (4 threads)
     - 214 s
     - 161 s
   * - memory
     - 824 MB
     - 787 MB

A retried request counts again against the bound. Every counterexample below
needed at most three L1 requests. The walk message model spends about 83 s on
the search and the rest on the liveness pass.

What the models leave out
-------------------------

The models leave out the configuration reload and the APB crossings, which
only gate the ports and have no walk state. A core reset loads every register
of a model with its power-on value, drops the L2 and L1 traffic that share the
reset, and so leads to the start state. It has no rule of its own because the
liveness property would then hold trivially. No answer to an abandoned request
can follow a reset in either model, because those requests are cleared with
it. A stray L2 response of the walk message model can arrive in the start
state and is ignored like any other.

The pipeline model has no liveness property. Rumur's liveness pass proved only
a few hundred of its states per second, far beyond the 300 s limit, so the
progress invariants above take its place. They show that nothing waits on a
missing event, but they do not prove that the hint unit is given a slot, which
happens only when a granted port leaves its slot unused.

In the pipeline model the install unit is free again two cycles after it takes
a completion, sooner than any walk slot can end again. An ended walk there
waits for at most one other completion whatever order the finished walks are
taken in, so its wait bound does not tell round robin from the lowest slot
first. The walk message model, where an install can come at any time after its
walk ends, tells them apart.

The pipeline model treats every walk outcome other than done like a purged
walk (no write, one response per requester), since the pipeline handles fault,
error and retry alike. Parity checkers, single-bit errors, faults from the
request register and the walk-cache contents are not modeled there. The walk
message model has the checkers that end or restart a walk but no TLB ways,
since victim choice is the pipeline model's subject. Both models use one
ASID, one set and a bounded number of requests per run, as listed above.

Decisions taken in the models
-----------------------------

The specification leaves the following open. The models take these choices,
which the miss handler's RTL must follow.

* The install unit takes a completion only while the block is open, so a
  completion waits from purge acceptance until initialization ends. It is
  free again once its slot has entered the request register, so at most every
  second slot is an install. It takes the finished walks round robin,
  starting after the walk slot it took last.
* The victim is chosen at edge 1 of the install slot from the entry's vectors
  at that edge. The requesters are read at edge 5, so a request attached in
  the cycle the completion is taken is answered in that install slot.
* A completion slot runs as purged if its walk is purged in the cycle the slot
  spends in the request register or a purge is accepted in that cycle. Its
  write at edge 1 and its answers at edge 5 both follow that one decision.
* The first grant after initialization ends is registered in the first open
  cycle and used in the next.
* A purge command that arrives while the block is initializing is accepted
  when the block opens.
* A hint in progress at a purge waits until initialization ends. Its later
  pages then miss and the hint ends with dropped.
* The walk_purge pulse acts in the cycle it arrives. A walk-cache fill or an
  L2 request at that edge is suppressed.
* The repeat of a failed fetch is allowed once per fetch. A restart begins a
  new set of fetches with their own repeats, and at most two restarts are
  allowed per walk.
* A fetch is outstanding from the cycle after the L2 controller takes it until
  its response arrives. A response in any other cycle, or with an id of no
  walk slot, is ignored.
* A purged walk ends when the response to its fetch arrives, whatever that
  response holds, and its status is retry. A purged walk with no fetch
  offered or outstanding ends at once.
* A double-bit error marks the way uncorrectable and not valid in the miss's
  vectors.

Counterexamples
---------------

Cycle numbers count from the cycle in which the first request is on the pins
(cycle 0, captured at edge 0). A lookup granted in cycle c reads the arrays at
the end of cycle c+1, consults the walk table in cycle c+4 and answers in cycle
c+6. An install slot is the cycle c in which both L1 ready signals are low for
it. It writes at the end of cycle c+1 and answers in cycle c+6. Because the
install slot and the purge acceptance are internal events, each test sweeps
its trigger over the few cycles given and checks every case.

Each item gives the failing sequence, the rule that fixes it (now in both
models) and the directed bench test that covers it.

Purge accepted while a miss is in stage 4
   The lookup pipeline model found this after 25,854 states. The I port
   sends page P in cycle 0 and it misses. The purge is accepted in cycle 4,
   when that miss is in stage 4. The specification answers retry only from
   acceptance on, and the miss handler reads the purge state registered
   before the edge, so the miss allocates walk slot 0 at the end of cycle 4.
   The purge marks only the entries that were busy before that edge, so the
   new walk is not purged. It looks up the walk cache before initialization
   has cleared it, and installs the old translation after the purge.

   Fix: rule 1 of the miss handler also applies in the cycle in which the
   purge is accepted, so that miss answers retry and starts no walk.

   Bench test: walk page P2 so that the walk cache holds the level-2 origin
   of the region of P and P2. Change the level-2 table in memory so that P
   maps to frame F2 instead of F1. Drive ``itlb_req`` with page P and id 0 in
   cycle 0 and write COMMAND bit 0 so that acceptance falls in cycles 2 to 6.
   In every case the I port must answer id 0 with retry, or with done and F2,
   never F1, and a lookup of P after initialization must give F2.

Walk start and walk_purge in one cycle
   The lookup pipeline model found this after 65,287 states, once the first
   fix was in. The I port sends page P in cycle 0. The miss allocates walk
   slot 0 at the end of cycle 4, and walk_start for slot 0 is pulsed in
   cycle 5. The purge is accepted in cycle 5, and its walk_purge pulse marks
   only the walk slots busy before that edge. The walk table has slot 0
   purged, but the walk unit does not, so the walk goes on issuing L2
   requests and fills the walk cache with data fetched around the purge.

   Fix: the walk unit also marks purged a slot whose walk_start arrives in
   the cycle of walk_purge.

   Bench test: drive ``itlb_req`` with page P and id 0 in cycle 0 and time
   the purge so that acceptance falls in cycles 4 to 6. After acceptance the
   L2 port must show at most the one request of slot 0 that was outstanding
   at acceptance. The I port must answer retry, and the next walk in the same
   1 GB region must fetch the directory entry (no walk-cache hit).

Hint page in the install slot
   The lookup pipeline model found this after 1,076,483 states. The I port
   misses on page P in cycle 0 and its walk ends. In cycle t the install unit
   takes the completion and reserves slot t+1, and in the same cycle the
   idle hint unit accepts a hint of one page. The specification lets a hint
   page take a slot that no port was granted, which is exactly the install
   slot t+1, so the hint page and the install claim one request register.

   Fix: a hint page takes only a slot that was granted to a port whose valid
   is low in that slot. It never takes an install, initialization or closed
   slot, so no hint page is looked up between purge acceptance and the end of
   initialization.

   Bench test: with both L1 ports idle, miss on page P through the I port
   and let the L2 answer its walk. Drive ``hint_req`` with page Q and pages 0
   so that it is accepted in each of the three cycles around the cycle in
   which both ready signals drop for the install. The I port must answer done
   for P from the install slot, and the hint port must give exactly one result
   for Q, in the next unused slot.

Install into a set read by a lookup still in flight
   The lookup pipeline model found this after 4,624,125 states. The set of
   pages P and Q is empty. The D port misses on P and the walk of P installs
   in slot c, writing way 0 at the end of cycle c+1. The I port sent Q in
   slot c-3, so Q read the set before that write and reaches stage 4 in
   cycle c+1. It allocates a walk at the edge on which the install marks the
   other busy entries, so its valid-way vector still shows way 0 invalid.
   Slots c-2 and c-1 fail the same way one and two cycles later. The walk of
   Q then installs into way 0 and evicts P while way 1 is invalid.

   Fix: the install's write of way w in set S marks w valid in every busy
   entry of set S, including one allocated at the same edge, and in the
   vectors carried by the lookups of set S in stages 2 to 4, which read the
   set before the write.

   Bench test: miss on page P through the D port and let the L2 answer its
   walk. Send page Q (same set) on the I port in each of the slots c-4 to c-1
   before the install slot c of P. After both walks, lookups of P and Q must
   both hit (done in cycle 6) with no L2 request.

Uncorrectable mark left after an install
   The lookup pipeline model found this after 12,819,892 states, with the
   previous fix marking the way valid only. Page P sits in way 0 with a
   double-bit error in its data word. The I port misses on Q and allocates
   walk slot 0, the D port misses on P in the next slot and allocates walk
   slot 1, and both entries hold way 0 as uncorrectable. The walk of Q
   installs into way 0. The walk of P is told that way 0 is valid, but the
   uncorrectable mark outranks an invalid way, so P goes into way 0 as well
   and evicts Q while way 1 is invalid.

   Fix: the install's mark also clears way w in the uncorrectable vector of
   those entries and lookups.

   Bench test: arm INJECT bit 1 (TLB_DOUBLE) and install page P through a
   D-port miss. Send Q on the I port in cycle 0 and P on the D port in cycle
   1. Let the L2 finish the walk of Q before that of P. Lookups of Q and P
   must then both hit with no L2 request, and UNCORRECTABLE_COUNT must read 1.

walk_purge acting before a level-3 fill
   The walk message model found this after 877 states, with walk_purge
   delivered as a queued message. A walk's level-3 response arrives, the purge
   is accepted, and the walk unit fills the walk cache before it sees the
   purge. This was a fault of the model, which delayed a pulse that the walk
   unit sees in the cycle it is sent. The model now applies walk_purge in the
   acceptance step, including walk starts still on their way, and the RTL
   must suppress a fill on the edge of the pulse (see the decisions above).

   Bench test: time the purge so that acceptance falls in each of the cycles
   from the arrival of a walk's level-3 response to its level-2 request.
   After initialization, a walk in the same 1 GB region must fetch the
   directory entry.

The walk message model also stopped once on a queue of three messages, which
was too short for two walk starts, the purge's initialization start and a
pending initialization. The queue now holds four.
