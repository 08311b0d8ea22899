Pickaxe-MMU interface specification
===================================

Pickaxe-MMU translates the 64-bit virtual addresses of one core's instruction
and data L1 TLBs into 40-bit real frames, walks a five-level page table in the
L2 cache when its own TLB misses, and translates region-eviction hints for the
L2 controller. This document states what is seen at the block's ports and
registers. The internal structure is described in the design specification,
and the stage-by-stage split of the pipelines is in its section Pipelines.

Cycles are counted on ``clk`` unless a register or port is marked ``pclk``.
A request that is on the pins in cycle 0 is captured at the rising edge that
ends cycle 0 (edge 0). A response loaded at edge N is on the pins in cycle
N + 1. Parity is even throughout, so a parity bit equals the XOR of the bits
it covers. Widths are in bits and buses are numbered from bit 0.

Ports
-----

Clocks, resets and scan
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 10 52

   * - name
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.111 ns in mode ``func``.
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low. Synchronized inside the block.
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 10 ns, asynchronous to ``clk``.
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low. Synchronized inside the block.
   * - ``scan_en``
     - in
     - 1
     - both
     - Scan shift enable. Also holds every clock gate open.
   * - ``scan_in``
     - in
     - 9
     - both
     - Scan chain inputs. Bits 7 to 0 feed the eight ``clk`` chains, bit 8
       the ``pclk`` chain.
   * - ``scan_out``
     - out
     - 9
     - both
     - Scan chain outputs, numbered as ``scan_in``.

In mode ``shift`` both clocks run at 10 ns. The scan ports carry no function
in mode ``func`` and are held low by the chip.

L1 translation ports
~~~~~~~~~~~~~~~~~~~~

The instruction port (prefix ``itlb_``) and the data port (prefix ``dtlb_``)
are identical. Each row names both signals.

.. list-table::
   :header-rows: 1
   :widths: 30 6 7 7 50

   * - name
     - dir
     - width
     - clock
     - description
   * - ``itlb_req_valid``, ``dtlb_req_valid``
     - in
     - 1
     - clk
     - Request valid.
   * - ``itlb_req_ready``, ``dtlb_req_ready``
     - out
     - 1
     - clk
     - Grant of the next pipeline slot. Low whenever ``rst_n`` is low.
   * - ``itlb_req_va``, ``dtlb_req_va``
     - in
     - 64
     - clk
     - Virtual address.
   * - ``itlb_req_asid``, ``dtlb_req_asid``
     - in
     - 12
     - clk
     - Address-space identifier.
   * - ``itlb_req_id``, ``dtlb_req_id``
     - in
     - 4
     - clk
     - Request tag, returned with the response.
   * - ``itlb_rsp_valid``, ``dtlb_rsp_valid``
     - out
     - 1
     - clk
     - Response valid for one cycle. There is no backpressure.
   * - ``itlb_rsp_id``, ``dtlb_rsp_id``
     - out
     - 4
     - clk
     - Tag of the request answered.
   * - ``itlb_rsp_ra``, ``dtlb_rsp_ra``
     - out
     - 52
     - clk
     - Real address, the frame followed by the request's page offset.
   * - ``itlb_rsp_ra_par``, ``dtlb_rsp_ra_par``
     - out
     - 7
     - clk
     - Byte-lane parity of the real address.
   * - ``itlb_rsp_attr``, ``dtlb_rsp_attr``
     - out
     - 8
     - clk
     - Attributes of the leaf page-table entry.
   * - ``itlb_rsp_attr_par``, ``dtlb_rsp_attr_par``
     - out
     - 1
     - clk
     - Parity of the attributes.
   * - ``itlb_rsp_status``, ``dtlb_rsp_status``
     - out
     - 2
     - clk
     - Outcome of the translation.

Hint port
~~~~~~~~~

The hint port carries the region-eviction hints of the scheme described in
"Runtime-Orchestrated Global Dead-Block Management", translated a page at a
time.

.. list-table::
   :header-rows: 1
   :widths: 30 6 7 7 50

   * - name
     - dir
     - width
     - clock
     - description
   * - ``hint_req_valid``
     - in
     - 1
     - clk
     - Hint valid.
   * - ``hint_req_ready``
     - out
     - 1
     - clk
     - The block takes a hint. Low whenever ``rst_n`` is low.
   * - ``hint_req_vpn``
     - in
     - 52
     - clk
     - First virtual page of the region (virtual address bits 63 to 12).
   * - ``hint_req_pages``
     - in
     - 8
     - clk
     - Number of pages in the region, less one.
   * - ``hint_req_asid``
     - in
     - 12
     - clk
     - Address-space identifier of the region.
   * - ``hint_rsp_valid``
     - out
     - 1
     - clk
     - Page result valid, held until taken.
   * - ``hint_rsp_ready``
     - in
     - 1
     - clk
     - The L2 controller takes the result.
   * - ``hint_rsp_frame``
     - out
     - 40
     - clk
     - Real frame of the page.
   * - ``hint_rsp_frame_par``
     - out
     - 6
     - clk
     - Lane parity of the frame.
   * - ``hint_rsp_status``
     - out
     - 2
     - clk
     - Outcome of the page.

L2 port
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 6 7 7 50

   * - name
     - dir
     - width
     - clock
     - description
   * - ``l2_req_valid``
     - out
     - 1
     - clk
     - Entry fetch valid.
   * - ``l2_req_ready``
     - in
     - 1
     - clk
     - The L2 controller takes the fetch.
   * - ``l2_req_addr``
     - out
     - 64
     - clk
     - Byte address of the 8-byte entry. Bits 63 to 52 are zero.
   * - ``l2_req_addr_par``
     - out
     - 8
     - clk
     - Byte parity of the address, bit i covers address bits 8i + 7 to 8i.
   * - ``l2_req_id``
     - out
     - 3
     - clk
     - Walk slot number of the fetch.
   * - ``l2_rsp_valid``
     - in
     - 1
     - clk
     - Entry return valid for one cycle. There is no backpressure.
   * - ``l2_rsp_id``
     - in
     - 3
     - clk
     - Walk slot number of the fetch answered.
   * - ``l2_rsp_data``
     - in
     - 64
     - clk
     - The entry.
   * - ``l2_rsp_data_par``
     - in
     - 8
     - clk
     - Byte parity of the data, bit i covers data bits 8i + 7 to 8i.
   * - ``l2_rsp_err``
     - in
     - 1
     - clk
     - The L2 controller could not deliver the entry.

APB and power-management ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 6 7 7 50

   * - name
     - dir
     - width
     - clock
     - description
   * - ``apb_psel``
     - in
     - 1
     - pclk
     - APB select.
   * - ``apb_penable``
     - in
     - 1
     - pclk
     - APB access phase.
   * - ``apb_pwrite``
     - in
     - 1
     - pclk
     - Write when high.
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - Byte address of a 32-bit register.
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - Write data.
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - Read data, valid in the cycle that completes a read.
   * - ``apb_pready``
     - out
     - 1
     - pclk
     - Completes the access phase. Low whenever ``presetn`` is low.
   * - ``apb_pslverr``
     - out
     - 1
     - pclk
     - Error, valid in the cycle that completes an access.
   * - ``pm_valid``
     - out
     - 1
     - pclk
     - A new sensor reading, for one cycle.
   * - ``pm_temp``
     - out
     - 10
     - pclk
     - Temperature code of the last reading, held between pulses.
   * - ``pm_droop``
     - out
     - 8
     - pclk
     - Supply droop code of the last reading, held between pulses.

Outputs qualified by a valid carry no meaning while that valid is low, but
they are never unknown after reset.

Pin order
~~~~~~~~~

The south edge carries 592 pins in an order frozen by the load-store unit and
the L2 controller. The buses follow each other from west to east, and each bus
runs from its bit 0 in the west to its top bit in the east. Positions count
pins from the west end, starting at 0.

.. list-table::
   :header-rows: 1
   :widths: 30 14 30 14

   * - signal
     - positions
     - signal
     - positions
   * - ``itlb_req_valid``
     - 0
     - ``hint_req_valid``
     - 314
   * - ``itlb_req_ready``
     - 1
     - ``hint_req_ready``
     - 315
   * - ``itlb_req_va``
     - 2 to 65
     - ``hint_req_vpn``
     - 316 to 367
   * - ``itlb_req_asid``
     - 66 to 77
     - ``hint_req_pages``
     - 368 to 375
   * - ``itlb_req_id``
     - 78 to 81
     - ``hint_req_asid``
     - 376 to 387
   * - ``itlb_rsp_valid``
     - 82
     - ``hint_rsp_valid``
     - 388
   * - ``itlb_rsp_id``
     - 83 to 86
     - ``hint_rsp_ready``
     - 389
   * - ``itlb_rsp_ra``
     - 87 to 138
     - ``hint_rsp_frame``
     - 390 to 429
   * - ``itlb_rsp_ra_par``
     - 139 to 145
     - ``hint_rsp_frame_par``
     - 430 to 435
   * - ``itlb_rsp_attr``
     - 146 to 153
     - ``hint_rsp_status``
     - 436 to 437
   * - ``itlb_rsp_attr_par``
     - 154
     - ``l2_req_valid``
     - 438
   * - ``itlb_rsp_status``
     - 155 to 156
     - ``l2_req_ready``
     - 439
   * - ``dtlb_req_valid``
     - 157
     - ``l2_req_addr``
     - 440 to 503
   * - ``dtlb_req_ready``
     - 158
     - ``l2_req_addr_par``
     - 504 to 511
   * - ``dtlb_req_va``
     - 159 to 222
     - ``l2_req_id``
     - 512 to 514
   * - ``dtlb_req_asid``
     - 223 to 234
     - ``l2_rsp_valid``
     - 515
   * - ``dtlb_req_id``
     - 235 to 238
     - ``l2_rsp_id``
     - 516 to 518
   * - ``dtlb_rsp_valid``
     - 239
     - ``l2_rsp_data``
     - 519 to 582
   * - ``dtlb_rsp_id`` to ``dtlb_rsp_status``
     - 240 to 313, as the I port
     - ``l2_rsp_data_par``
     - 583 to 590
   * -
     -
     - ``l2_rsp_err``
     - 591

The north edge holds ``clk``, ``rst_n``, ``pclk``, ``presetn``, the APB port,
the ``pm_`` port and the scan port, in that order from west to east. No
neighbour depends on the north order.

Translation requests
--------------------

A request transfers in a cycle in which ``req_valid`` and ``req_ready`` are
both high. ``req_ready`` is the registered grant of the next pipeline slot,
so a request that is not granted waits with its valid high, and the L1 TLB
must hold ``req_va``, ``req_asid`` and ``req_id`` stable while it waits. A
granted port whose valid is low leaves its slot unused.

Every accepted request gets exactly one response. ``rsp_valid`` is high for
one cycle with ``rsp_id`` equal to the request's id. Responses of different
requests can leave out of order, because a hit overtakes an earlier miss, and
the id tells them apart. The block does not check that ids are unique.

.. list-table::
   :header-rows: 1
   :widths: 8 10 82

   * - status
     - name
     - meaning
   * - 0
     - done
     - ``rsp_ra`` is {frame[39:0], va[11:0]} and ``rsp_attr`` holds the
       attributes of the leaf entry.
   * - 1
     - fault
     - Translation fault. Virtual address bits 63 to 57 are not all zero,
       the directory entry or a table entry is not present, a leaf was found
       at level 5 or 4, or level 1 held a non-leaf.
   * - 2
     - error
     - A checker found an uncorrectable fault (parity, index parity, multiple
       hit, an L2 fetch that failed twice, or a third walk mismatch).
   * - 3
     - retry
     - The block could not translate now. No walk slot was free, the same port
       already waits on this page's walk, the walk was completing, or a purge
       intervened. The L1 TLB sends the request again.

Unless the status is done, ``rsp_ra``, ``rsp_ra_par``, ``rsp_attr`` and
``rsp_attr_par`` are zero.

Parity lanes
~~~~~~~~~~~~

The real address has seven byte lanes. ``rsp_ra_par[k]`` is the XOR of
``rsp_ra[8k + 7:8k]`` for k from 0 to 5, and ``rsp_ra_par[6]`` is the XOR of
``rsp_ra[51:48]``. ``rsp_attr_par`` is the XOR of ``rsp_attr``.

The frame's parity is stored with the frame in the same lanes, shifted by the
12-bit page offset. Its six bits (fp) are listed below. The response lanes are
predicted from fp and the request's offset, never recomputed from the frame,
so ``rsp_ra_par[0]`` is the parity of va[7:0], ``rsp_ra_par[1]`` is fp[0]
XOR the parity of va[11:8], and ``rsp_ra_par[k]`` is fp[k - 1] for k from 2
to 6. ``hint_rsp_frame_par`` carries fp.

====== ==============
fp bit frame bits
====== ==============
0      3 to 0
1      11 to 4
2      19 to 12
3      27 to 20
4      35 to 28
5      39 to 36
====== ==============

Latency
~~~~~~~

A hit answers in cycle 6 exactly, which is the figure
``hit_latency_cycles`` of the workload run. A request answered fault, error
or retry from the lookup pipeline also answers in cycle 6. A request that
starts or joins a walk is answered by that walk's completion slot. The
completion slot passes the pipeline like a lookup, and its responses are
loaded at its own edge 5, so both requesters of a walk answer in the same
cycle. The time from a miss to its response depends on the number of fetches
and on the L2 latency. Each walk step, from the cycle its entry is on the
``l2_rsp`` pins to the cycle its next fetch is on the ``l2_req`` pins, takes
5 cycles (``walk_step_cycles``). The step figure counts steps whose fetch found
the request register free and met ``l2_req_ready`` high. A step that finds
the request register still holding another slot's fetch is run again, and its
fetch leaves later.

Slot arbitration
~~~~~~~~~~~~~~~~

One pipeline slot runs per cycle. A slot carries an I lookup, a D lookup, a
hint page, an install, an initialization write, or nothing. The grants for
slot c + 1 are registered at the end of cycle c and are the ready outputs in
cycle c + 1. They follow these rules.

* No port is granted while the core is in reset, initializing or purging, or
  while its configuration copy is not valid.
* No port is granted for a slot that an install has reserved. An install
  reserves its slot one cycle ahead.
* Otherwise exactly one port is granted. If both valids were high in cycle c,
  the port not granted last is granted. If one valid was high, that port is
  granted. If neither was, the port not granted last is granted. A grant
  counts as the last grant whether or not the port used its slot. After
  ``rst_n`` the I port counts as granted last.

The first grant after the block opens is registered in its first open cycle
and used in the next. A slot granted to a port whose valid is low in that
slot is the only slot a hint page can take (section Hints).

With both ports valid in every cycle, the slots alternate I, D, I, D, and an
install takes a slot from whichever port was due. The lookup rate, lookups
over the cycles less installs in a window in which both ports hold a request
every cycle, is therefore 100 percent (``lookup_rate_pct``).

Lookup
------

The TLB holds 8 ways by 256 sets of 4 KB pages. The set index is va[19:12].
A lookup of (va, asid) hits way w when that way's corrected tag word is
valid, holds va[56:20] and the asid, and neither the tag nor the data word
of way w had an uncorrectable error. There are no global pages, so the asid
always takes part in the match.

A request whose virtual address bits 63 to 57 are not all zero is marked as
it enters the request register. It answers fault in cycle 6 whatever the TLB
holds and starts no walk. It reads no array, so it takes no injection and
reports no error.

The checks below run on every lookup and hint page, each behind its enable
(section Checker enables). An error answers error, except a corrected
single-bit error, which answers normally.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - check
     - rule
   * - SEC-DED
     - All 16 words of the set are checked on every read. A single-bit error
       is corrected in line and counted. A double-bit error in the tag or the
       data word makes that way miss, is logged, and makes that way the
       victim of the install that follows.
   * - tag parity
     - On the hit way the stored tag parity must equal the parity of the
       request's va[56:20] and asid.
   * - index parity
     - On the hit way the index parity stored in both the tag word and the
       data word must equal the parity of the request's va[19:12].
   * - multiple hit
     - Two or more ways hit.
   * - merge parity
     - After the two-way merge and after the four-way merge the frame's lanes
       must match fp, and the attributes must match the attribute parity.
   * - concatenation parity
     - On an L1 response the predicted lanes must match the lanes of the
       final ``rsp_ra``. A hint page has no page offset and no such check.

The merge-parity and concatenation checks also cover the responses of a
completion slot, which then answer error. The status of a lookup is chosen in
this order: fault for the marked
request, error for any hit-path check, done for a hit, and the miss rules for
a lookup that did not hit.

Misses and walks
~~~~~~~~~~~~~~~~

The block keeps a walk table of ``WALK_SLOTS`` entries (6 in this design,
read from the ID register). Each busy entry holds one walk of a page (asid and
va[56:12]) with at most one I requester and one D requester. A lookup that
did not hit and was not answered fault or error is checked against the table
at the edge that ends its stage 4, and the first rule that applies decides.

#. A purge is accepted in the same cycle, or has been accepted and
   initialization has not ended: retry, and no walk starts.
#. The page matches an entry that is completing: retry.
#. The page matches an entry that is not purged and whose requester for this
   port is free: the request joins the walk and is answered by its completion.
#. The page matches an entry whose requester for this port is taken, or that
   is purged: retry.
#. No entry matches and one is free: the lowest free entry is allocated, the
   request becomes that port's requester, and the walk starts.
#. No entry matches and none is free: retry.

The table is updated at that edge, so the lookup in the next slot sees it.
An entry becomes completing when its walk's end has been taken for install,
and stays busy until its completion slot has passed stage 5. A hint page
never reaches the walk table.

Install
~~~~~~~

Walks end in any order. The completions are installed one at a time, each in
a slot it reserves, and only while the block is open. While ended walks wait
and the block stays open, the install unit takes one every seven cycles. It
takes them in turn by walk slot, starting after the slot taken last, so an
ended walk waits for at most the completions of the other ``WALK_SLOTS`` - 1
slots. In that slot, if the
walk ended done and is not purged, one way of the page's set is written. The
victim is the lowest way marked uncorrectable in the entry, else the lowest
way marked invalid, else the way named by a 3-bit round-robin counter. The
counter is reset to 0 by ``rst_n``. A completion that will write into a full
set takes the way that the counter names and advances it by one, so way 0 is
the first after ``rst_n``. The counter advances when the completion is taken,
the cycle before its slot enters, so it has also advanced for a completion
that a purge then makes purged. The marks are those seen by the lookup
that allocated the entry, in which a way with a double-bit error counts as
uncorrectable and not valid, with the updates below. The victim is chosen
from them at edge 1 of the install slot.

While an install of way w in set S is in flight, every other busy entry of set
S, including one allocated in that time, and every lookup of set S that read
the set before the write, mark w valid and clear its uncorrectable mark. Two
walks to one set therefore take two ways while the set has room.

At edge 5 of the completion slot each requester of the walk gets its
response, I on the I port and D on the D port, in the same cycle. The
requesters are read at that edge, so a request that joins the walk in the
cycle the completion is taken is answered too. A done walk answers done with
``rsp_ra`` made of the frame and the requester's own va[11:0]. A fault or
error walk answers fault or error and writes nothing. A purged walk answers
retry and writes nothing. Whether a completion slot runs as purged is decided
when it enters the pipeline, and a purge accepted in that cycle makes it
purged.

A level-3 leaf maps 1 GB and a level-2 leaf maps 2 MB. The 4 KB page of the
request is installed, with frame {leaf frame[39:18], va[29:12]} or {leaf
frame[39:9], va[20:12]}.

Hints
-----

A hint transfers (vpn, pages, asid) when ``hint_req_valid`` and
``hint_req_ready`` are both high. The region holds ``hint_req_pages`` + 1
pages from vpn upward. A hint is in progress from its transfer until its
final result has been taken. ``hint_req_ready`` rises in cycle f + 2 when
the final result is taken in cycle f, if the block is open, and it is low
while ``rst_n`` is low. With no hint in progress, ``hint_req_ready`` follows
the block's open state one cycle later, as the L1 ports' ready outputs do, so
it falls in the same cycle as theirs when a purge closes the block.

The pages are looked up one at a time in slots that no L1 port uses. A hint
page takes a slot only when the slot was granted to a port whose valid is low
in that slot. It never takes an install, initialization or closed slot, in
which no port is granted. Under sustained L1 traffic on both ports a hint page
can wait without limit. Page 0 can use a slot from the cycle after the hint's
transfer, and page i + 1 from the cycle after result i has been taken. A page
takes the first slot it can use, and its result is on the pins in cycle 6 of
that slot.

Each page gives one result, held with ``hint_rsp_valid`` until
``hint_rsp_ready``. A hint page never starts a walk.

.. list-table::
   :header-rows: 1
   :widths: 8 10 82

   * - status
     - name
     - meaning
   * - 0
     - page
     - The page hit and is not the last page. Frame and frame parity are
       valid.
   * - 1
     - last
     - The last page hit. The hint ends.
   * - 2
     - dropped
     - The page missed, or its virtual address bits 63 to 57 (vpn bits 51 to
       45) are not all zero. A region that counts past virtual address bit 56
       is dropped at the first page beyond it. The hint ends.
   * - 3
     - error
     - A checker error on the page's lookup. The hint ends.

``hint_rsp_frame`` and ``hint_rsp_frame_par`` are zero unless the status is
page or last. A page with a corrected single-bit error answers normally.

L2 protocol
-----------

Each walk slot has at most one fetch outstanding, with ``l2_req_id`` equal to
the slot number. A fetch is offered with ``l2_req_valid`` and stays on the
pins, valid high and unchanged, until ``l2_req_ready`` is high. The L2
controller answers every fetch it took exactly once, by id and in any order.
A fetch is outstanding from the cycle after it is taken until its response is
on the pins. The block ignores a response whose id has no fetch outstanding,
an id of ``WALK_SLOTS`` or more among them. A purged walk
sends no new fetch, but a fetch already offered stays on the pins until it is
taken, and its response is awaited.

A response with ``l2_rsp_err`` high or with wrong data parity repeats that
fetch once. A second failure of the same fetch ends the walk with error. Each
failure is logged and counted. The data parity check has an enable
(CHECK_L2_PARITY), but ``l2_rsp_err`` is always honoured. With
CHECK_L2_PARITY off, the lanes are used as received. A wrong lane over the
frame bits reaches the predicted parity of the next fetch address, or fp of a
leaf, and a wrong lane 0 reaches the attribute parity of a leaf, where the
address-parity, merge-parity and concatenation checks report it.

Walks
~~~~~

A walk of (va, asid) runs these steps.

#. The walk cache is read at index va[36:30] XOR asid[6:0]. A hit on
   va[56:37] and the asid gives the origin of the level-2 table, and the
   walk goes on at level 2 without the directory and levels 5 to 3.
#. The directory entry is fetched from address {dir_base[51:15], asid,
   3'b000}, where dir_base is the core's copy of the directory base. A
   directory entry that is not valid ends the walk with fault.
#. Levels 5, 4, 3, 2 and 1 are indexed by va[56:48], va[47:39], va[38:30],
   va[29:21] and va[20:12]. The entry address is {origin[39:0], index,
   3'b000}, origin being the table's frame.
#. An entry that is not present ends the walk with fault, and so do a leaf at
   level 5 or 4 and a non-leaf at level 1. A leaf at level 3 or 2 ends the
   walk with a large page, and a leaf at level 1 with a 4 KB page.
#. A present non-leaf level-3 entry fills the walk cache with its region
   (va[56:30] and asid) and the level-2 origin, unless the walk is purged or
   has restarted.

The walk cache holds 128 entries, direct mapped. A fill replaces the entry at
its index. With CHECK_WALK_CACHE_ECC on, both words of a lookup are decoded. A
single-bit error is corrected and counted. A double-bit error in either word
makes the lookup miss. On an entry that matches the lookup, the stored tag
parity must equal the parity of va[56:37] and the asid, and the index parity
stored in both words must equal the parity of the index, or the lookup misses
as well. Such a miss fetches the directory entry and is logged and counted as
walk-cache uncorrectable, once per lookup even when both words are at fault.

The two walkers run every walk in lockstep. A residue, address-parity or
lockstep mismatch is logged and counted, and restarts the walk from the
directory without the walk cache (no lookup and no fill). A walk restarts at
most twice, and a third mismatch ends it with error. Walker B's outputs
outside the compared step results are compared in every cycle, and a
difference there is logged and counted as a lockstep mismatch but restarts
nothing.

Memory formats
--------------

Directory entry, 64 bits, at dir_base + 8 x asid:

======== ============================================
bits     field
======== ============================================
0        valid
11 to 1  ignored
51 to 12 origin of the level-5 table (frame)
63 to 52 ignored
======== ============================================

Page-table entry, 64 bits, at every level:

======== ============================================
bits     field
======== ============================================
0        present
1        leaf
9 to 2   attributes, taken from the leaf only
11 to 10 ignored
51 to 12 frame, or origin of the next table
63 to 52 ignored
======== ============================================

Frame bits below the page size of a large leaf are ignored, which are entry
bits 29 to 12 of a level-3 leaf and bits 20 to 12 of a level-2 leaf.

Array formats
-------------

Every TLB and walk-cache word is a (64,57) SEC-DED codeword of a 57-bit data
word. The tables give the data bits. Unused data bits are written zero.

TLB tag word:

======== ==================================================
bits     field
======== ==================================================
36 to 0  va[56:20]
48 to 37 asid
49       valid
50       tag parity, the XOR of va[56:20] and the asid
51       index parity, the XOR of va[19:12] of the set written
56 to 52 zero
======== ==================================================

TLB data word:

======== ==================================================
bits     field
======== ==================================================
39 to 0  frame
45 to 40 frame parity fp[5:0]
53 to 46 attributes
54       attribute parity
55       index parity, the XOR of the set index
56       zero
======== ==================================================

Walk-cache tag word:

======== ==================================================
bits     field
======== ==================================================
19 to 0  va[56:37]
31 to 20 asid
32       valid
33       tag parity, the XOR of va[56:37] and the asid
34       index parity, the XOR of the walk-cache index
56 to 35 zero
======== ==================================================

Walk-cache data word:

======== ==================================================
bits     field
======== ==================================================
39 to 0  level-2 origin
45 to 40 lane parity of the origin, grouped as fp
46       index parity, the XOR of the walk-cache index
56 to 47 zero
======== ==================================================

SEC-DED code
~~~~~~~~~~~~

Codeword bit c[0] is the overall parity, chosen so that the XOR of all 64
bits is zero. Positions 1 to 63 form a Hamming code. The check bits sit at
positions 1, 2, 4, 8, 16 and 32, and the data bits fill the other positions
in ascending order.

============= ==================
positions     data bits
============= ==================
3             d0
5 to 7        d1 to d3
9 to 15       d4 to d10
17 to 31      d11 to d25
33 to 63      d26 to d56
============= ==================

The check bit at position 2\ :sup:`j` is the XOR of every data position whose
number has bit j set. On a read, syndrome bit j is the XOR of every position
from 1 to 63 whose number has bit j set, the check bit included, and the
overall bit is the XOR of all 64 bits.

======== ======= ============================================
syndrome overall result
======== ======= ============================================
0        0       clean
any      1       single error at the position the syndrome names (0 is
                 the overall bit), corrected
not 0    0       double error, uncorrectable
======== ======= ============================================

The all-zero data word encodes to the all-zero codeword, which is what
initialization writes.

APB registers
-------------

The APB port is an APB3 slave with 32-bit registers at word-aligned byte
offsets. A register marked core lives in the ``clk`` domain. An access to it,
read or write, crosses by handshake and holds ``apb_pready`` low until the
core has answered. Every other access completes in its first access cycle.
While the APB side refills its configuration after ``presetn``, every access
waits with ``apb_pready`` low. An unmapped or unaligned offset answers
``apb_pslverr`` with read data 0 and has no effect. A write to a read-only
register is ignored without error. Bits not listed read 0 and ignore writes.

While the core reloads its configuration after ``rst_n``, it answers a read
at once, so STATUS can show config_valid low, and it holds a write until
config_valid is high. A core reset during an access to a core register
discards the core's answer, and the APB side sends the access again once the
core is out of reset. An answer that the APB side has begun to take when the
reset acts is kept, so an access can still complete up to the third ``pclk``
edge after the core reset acts, a read with the state from before it.

.. list-table::
   :header-rows: 1
   :widths: 10 22 22 46

   * - offset
     - name
     - access
     - fields
   * - 0x000
     - ID
     - RO
     - [31:16] 0x504B, [15:8] revision 0x01, [3:0] ``WALK_SLOTS``
   * - 0x004
     - COMMAND
     - W, core
     - [0] write 1 to purge. Reads 0.
   * - 0x008
     - STATUS
     - RO, core
     - [0] open, [1] busy, [2] config_valid
   * - 0x010
     - DIR_BASE_LOW
     - RW
     - [31:15] directory base bits 31 to 15
   * - 0x014
     - DIR_BASE_HIGH
     - RW
     - [19:0] directory base bits 51 to 32
   * - 0x018
     - CHECK_ENABLE
     - RW, write core
     - [10:0] one enable per checker
   * - 0x01C
     - INJECT
     - RW1S, core
     - [12:0] one armed bit per injection. Reads the armed bits.
   * - 0x020
     - ERROR_LOG
     - RO, write clears, core
     - [31] valid, [30] overflow, [27:24] class, [18:16] way or walk slot,
       [7:0] set or walk-cache index
   * - 0x024
     - ERROR_ADDRESS
     - RO, core
     - [31:0] va[43:12] of the logged lookup or walk
   * - 0x040
     - CORRECTED_COUNT
     - RO, write clears, core
     - [15:0] single-bit corrections, TLB and walk cache
   * - 0x044
     - UNCORRECTABLE_COUNT
     - RO, write clears, core
     - [15:0] double-bit errors, TLB and walk cache
   * - 0x048
     - PARITY_COUNT
     - RO, write clears, core
     - [15:0] tag parity, index parity, multiple hit, merge and
       concatenation parity
   * - 0x04C
     - L2_ERROR_COUNT
     - RO, write clears, core
     - [15:0] L2 data parity errors and ``l2_rsp_err``
   * - 0x050
     - MISMATCH_COUNT
     - RO, write clears, core
     - [15:0] residue, address parity and lockstep mismatches
   * - 0x060
     - SENSOR_CONTROL
     - RW
     - [0] enable, [15:8] interval
   * - 0x064
     - SENSOR_READING
     - RO
     - [31] valid, [25:16] temperature, [7:0] droop

Reset values and the reset that sets them:

.. list-table::
   :header-rows: 1
   :widths: 26 22 52

   * - register
     - reset value
     - reset
   * - ID
     - as listed
     - fixed
   * - COMMAND
     - reads 0
     - none
   * - DIR_BASE_LOW, DIR_BASE_HIGH
     - 0
     - ``presetn``, then refilled from the core's copy
   * - CHECK_ENABLE
     - 0x7FF
     - ``presetn``, then refilled from the core's copy
   * - STATUS
     - open 0, busy 1, config_valid 0
     - ``rst_n``, then follows the core
   * - INJECT
     - 0
     - ``rst_n``
   * - ERROR_LOG, ERROR_ADDRESS
     - 0
     - ``rst_n``
   * - the five counters
     - 0
     - ``rst_n``
   * - SENSOR_CONTROL
     - 0x0000_0001
     - ``presetn``
   * - SENSOR_READING
     - 0
     - ``presetn``

STATUS.open is high when the configuration is valid and the core is neither
initializing nor purging, which is when the ports can be granted.
STATUS.busy is high while the core initializes or purges and while a purge
request waits for acceptance, so it is high from a COMMAND write of 1, and
from a core reset, until initialization ends. STATUS.config_valid is the
core's configuration valid flag.

A write of 1 to COMMAND bit 0 requests a purge. The write completes when the
core has taken the request, and a STATUS read that follows sees busy high or
the purge finished. The request carries the directory base that the APB copy
holds at the write, and the core loads that base when it accepts the purge. A
second purge written before acceptance replaces the first and its base, and
one purge follows. A write of 0 waits for the core and does nothing.
DIR_BASE_LOW and DIR_BASE_HIGH write only the APB copy of the directory base,
which reaches the core with a purge request and with the reload after
``rst_n``. A read returns the APB copy. A
CHECK_ENABLE write updates the APB copy and completes when the core's copy
holds the new value. A read returns the APB copy without waiting.

Checker enables
~~~~~~~~~~~~~~~

A checker whose enable is off neither reports nor acts. With SEC-DED off the
words are used as read, with no correction and no way miss.

=== ====================== ============================================
bit name                   checker
=== ====================== ============================================
0   CHECK_TLB_ECC          SEC-DED on the 16 TLB words of a lookup
1   CHECK_TAG_PARITY       tag parity of the hit way
2   CHECK_INDEX_PARITY     index parity of the hit way
3   CHECK_MULTIPLE_HIT     more than one way hit
4   CHECK_MERGE_PARITY     frame and attribute parity after each merge
5   CHECK_CONCAT_PARITY    response lanes against the final address
6   CHECK_L2_PARITY        data parity of L2 responses
7   CHECK_RESIDUE          mod-3 residue of each next-address sum
8   CHECK_ADDRESS_PARITY   predicted parity of each fetch address
9   CHECK_LOCKSTEP         walker A against walker B
10  CHECK_WALK_CACHE_ECC   SEC-DED and parity of walk-cache words
=== ====================== ============================================

Error injection
~~~~~~~~~~~~~~~

Writing 1 to an INJECT bit arms that injection. It acts once, on the first
event of its kind after the core has armed it, and then clears. A write that
arms a bit in the cycle that bit acts leaves it armed. An injection acts
whether or not its checker is enabled. The bench arms an injection while
no traffic is in flight so that the event it acts on is known. The outcomes
below hold with every checker enabled. The counts are those of the lookup or
walk that meets the corrupted word, and the log classes assume that the log
was clear before it.

.. list-table::
   :header-rows: 1
   :widths: 5 20 35 40

   * - bit
     - name
     - acts on
     - outcome at the ports
   * - 0
     - TLB_SINGLE
     - next install that writes a way: tag codeword bit 3 inverted as written
     - A later hit answers done. Each later lookup of that set adds 1 to
       CORRECTED_COUNT, log class 1.
   * - 1
     - TLB_DOUBLE
     - next install that writes a way: data codeword bits 3 and 5 inverted as
       written
     - A later lookup of the page misses that way, walks again, installs into
       that way and answers done. UNCORRECTABLE_COUNT + 1, log class 2.
   * - 2
     - TAG_PARITY
     - next lookup or hint page that hits: stored tag parity of the hit way
       inverted before the check
     - That lookup answers error (a hint page answers error).
       PARITY_COUNT + 1, log class 3.
   * - 3
     - INDEX_PARITY
     - next lookup or hint page that hits: data-word index parity of the
       hit way inverted before the check
     - Error, PARITY_COUNT + 1, log class 4.
   * - 4
     - MULTIPLE_HIT
     - next lookup or hint page that hits: hit bit of the next way (hit
       way + 1, modulo 8) forced at the multiple-hit check only
     - Error, PARITY_COUNT + 1, log class 5.
   * - 5
     - MERGE_PARITY
     - next lookup or hint page that hits: frame bit 0 inverted after the
       two-way merge
     - Error, PARITY_COUNT + 1, log class 6. On an L1 port the
       concatenation check fails in the same cycle, and the log keeps
       class 6.
   * - 6
     - CONCAT_PARITY
     - next L1 lookup that hits: offset bit 0 inverted in the concatenation,
       not in the prediction
     - Error, PARITY_COUNT + 1, log class 7.
   * - 7
     - L2_PARITY
     - next L2 response for an outstanding fetch: data bit 0 inverted at the
       parity checker's input only. The walk uses the data as received.
     - The fetch is repeated and the walk answers done.
       L2_ERROR_COUNT + 1, log class 8.
   * - 8
     - RESIDUE
     - next walk step that computes an address: bit 12 of walker A's
       registered sum inverted at its residue check
     - The walk restarts from the directory and answers done.
       MISMATCH_COUNT + 1, log class 9.
   * - 9
     - ADDRESS_PARITY
     - next walk step that computes an address: bit 1 of walker A's
       predicted address parity inverted at its address-parity check
     - Restart, done, MISMATCH_COUNT + 1, log class 10.
   * - 10
     - LOCKSTEP
     - next walk step that computes an address: bit 0 (the valid bit) of
       walker B's compare word inverted
     - Restart, done, MISMATCH_COUNT + 1, log class 11.
   * - 11
     - WALK_CACHE_SINGLE
     - next walk-cache fill: tag codeword bit 3 inverted
     - A later walk-cache hit is still correct. Each later lookup of that
       index adds 1 to CORRECTED_COUNT, log class 12.
   * - 12
     - WALK_CACHE_DOUBLE
     - next walk-cache fill: data codeword bits 3 and 5 inverted
     - A later walk-cache lookup of that index misses and walks from the
       directory. UNCORRECTABLE_COUNT + 1, log class 13.

Injections 8 and 9 corrupt only the inputs of walker A's own checker, so each
reports only its own class and the fetch on the pins is unchanged.

With its checker's enable off, an injection still acts and clears, the
disabled checker is silent, and the corrupted value flows on to the checkers
that remain enabled. The cases that the bench uses with one enable off are
these. TAG_PARITY, INDEX_PARITY and MULTIPLE_HIT then answer done.
MERGE_PARITY on an L1 port still answers error from the concatenation check,
with PARITY_COUNT + 1 and log class 7. CONCAT_PARITY answers done with
``rsp_ra`` bit 0 inverted and ``rsp_ra_par`` as predicted.
TLB_DOUBLE with CHECK_TLB_ECC off gives a later hit that answers done with
frame bits 0 and 1 inverted, since both lie in lane 0 and its parity is
unchanged. WALK_CACHE_DOUBLE with CHECK_WALK_CACHE_ECC off makes a later
walk-cache hit fetch its level-2 entry from origin bits 0 and 1 inverted.
Apart from MERGE_PARITY, no count is made in these cases.

Error log and counters
~~~~~~~~~~~~~~~~~~~~~~

Each error class raises one event per cycle at most. The lookup pipeline
reports every event of a lookup or hint page in one cycle, with its response.
The walk unit reports an event in the step that finds it.

.. list-table::
   :header-rows: 1
   :widths: 8 32 20 40

   * - class
     - event
     - counter
     - location and set fields
   * - 1
     - TLB single-bit correction
     - CORRECTED
     - lowest way with a corrected word, set index
   * - 2
     - TLB double-bit error
     - UNCORRECTABLE
     - lowest way with an uncorrectable word, set index
   * - 3
     - tag parity
     - PARITY
     - hit way, set index
   * - 4
     - index parity
     - PARITY
     - hit way, set index
   * - 5
     - multiple hit
     - PARITY
     - lowest hit way, set index
   * - 6
     - merge parity
     - PARITY
     - hit way, or walk slot for a completion, set index
   * - 7
     - concatenation parity
     - PARITY
     - hit way, or walk slot for a completion, set index
   * - 8
     - L2 parity or ``l2_rsp_err``
     - L2_ERROR
     - walk slot, va[19:12]
   * - 9
     - residue mismatch
     - MISMATCH
     - walk slot, va[19:12]
   * - 10
     - address-parity mismatch
     - MISMATCH
     - walk slot, va[19:12]
   * - 11
     - lockstep mismatch
     - MISMATCH
     - walk slot, va[19:12]
   * - 12
     - walk-cache single-bit correction
     - CORRECTED
     - walk slot, walk-cache index
   * - 13
     - walk-cache double-bit or parity error
     - UNCORRECTABLE
     - walk slot, walk-cache index

ERROR_LOG keeps the first event after it was last cleared, and ERROR_ADDRESS
holds va[43:12] of the lookup, hint page or walk that raised it. When several
classes occur in one cycle, the lowest class is logged. An event in a later
cycle while the log is valid sets overflow. A write of any value to ERROR_LOG
clears both registers, and an event in the cycle of the clear is logged.

Each counter adds at most one per cycle, however many of its events occur in
that cycle, and saturates at 0xFFFF. A write of any value clears it, and an
event in the cycle of the clear leaves it at 1.

Sensor and power-management port
--------------------------------

The sensor interface runs on ``pclk``. While SENSOR_CONTROL.enable is high it
starts a conversion every (interval + 1) x 16 ``pclk`` cycles. The first start
comes 16 cycles after the interface leaves reset or after enable is set. A new
interval takes effect at the next start. The
interface leaves reset two ``pclk`` edges after ``presetn`` rises, and a bench
should allow one cycle either way on the first start. The sensor returns its
reading 4 cycles after the start. The interface registers it, so ``pm_valid``
is high for one cycle 5 cycles after the start, with ``pm_temp`` and
``pm_droop``, and SENSOR_READING is updated at the same edge and its valid
bit set. A conversion running when enable is cleared still completes and is
forwarded. A reading from a conversion started before the last ``presetn`` is
discarded. After ``presetn`` the ``pm_`` outputs are zero until the first
reading.

Initialization and purge
------------------------

Initialization writes the all-zero codeword into every set of all 18 arrays,
256 slots for the TLB with the 128 walk-cache sets written alongside. It runs
after each core reset and after each accepted purge, and no port is granted
while it runs.

The core accepts a purge only while the block is open, that is with its
configuration valid and no initialization or purge running. A purge requested
during an initialization is accepted when the block opens. From acceptance:

* no port is granted until initialization ends,
* lookups still in the pipeline that hit answer done, and those that miss,
  including one in stage 4 in the cycle of acceptance, answer retry and start
  no walk,
* every walk in flight is purged, also one started in the cycle of
  acceptance, sends no further fetch, waits for a fetch it has offered or has
  outstanding, fills nothing and installs nothing, and its requesters are
  answered retry when its completion slot runs, which can be after
  initialization ends. A walk whose completion slot entered the pipeline
  before acceptance is not purged, installs its page and answers its outcome,
* the core loads the directory base that came with the purge request,
* initialization of all 18 arrays starts once nothing is left in the lookup
  pipeline and no install is reserved.

A hint in progress keeps its place. The page in the pipeline answers
normally. The next page waits until the ports open and is then looked up in
the initialized TLB, where it misses, so the hint ends with dropped.

Configuration copies
--------------------

The APB domain holds a copy of {directory base, check enables} with a valid
flag, and the core holds the copy in use with ``config_valid``. The two
transfers between them never wait on each other, nor on a register access.

* After ``presetn`` the APB copy is invalid. The APB side asks the core for
  its copy, the core answers while ``config_valid`` is high, and the APB side
  loads it, becomes valid, and only then raises ``apb_pready``.
* After ``rst_n`` the core's copy is invalid. The core asks for the APB copy,
  and the APB side answers as soon as it is out of reset with its copy and
  valid flag. The core loads the copy if it is valid, and the reset values
  (base 0, all checkers enabled) if it is not. ``config_valid`` then rises,
  and the ports open when initialization has also ended.

Resets
------

Each reset acts on its own domain. Both are synchronized by two flops, and
every flop has a synchronous reset, so the logic behind a port is reset
three edges of its clock after the reset pin falls. The ready outputs are
gated with the raw reset pin and fall in the same cycle. The reset must be
held low for at least three cycles of its clock with the clock running.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - reset
     - effect
   * - ``rst_n``
     - Every lookup, walk, completion and hint is abandoned with no response,
       because the L1 TLBs, the hint source and the L2 controller share this
       reset. The error log, the counters and the armed injections are
       cleared. Initialization and the configuration reload follow, and the
       ports open when both are done. The APB registers, the sensor interface
       and the ``pm_`` port are untouched.
   * - ``presetn``
     - The APB registers and the sensor interface are reset. The core, its
       translations, its configuration and its error records are untouched,
       and traffic on the L1, hint and L2 ports goes on. The APB copy is
       refilled from the core before ``apb_pready`` rises.
   * - both
     - At power-on both resets fall together, and each is held low for at
       least three cycles of its own clock with that clock running before
       either rises. Either may then rise first, by any margin. Both copies
       are invalid and both end at the reset values.

The core sees ``presetn`` through a reset synchronizer of its own on ``clk``,
and the APB side's synchronized reset through another. It takes no request or
acknowledge from the APB side from the time it sees the pin low until it has
seen the APB side's reset come and go. At power-on the APB flops hold no known value until
``presetn`` has acted, so the core's reload and its register accesses wait
until the APB side has been reset, whichever reset rises first. The power-on
rule differs by release.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - release
     - power-on rule
   * - 2.0
     - The same rule as 1.2.
   * - 1.2
     - Both resets fall together, each is held low for three cycles of its
       own clock with the clock running, and then either rises first.
   * - 1.0, 1.1
     - ``rst_n`` stays low until ``presetn`` has been low for three rising
       edges of ``pclk``, because the core's reload reads the APB side's
       acknowledge, which holds no known value before the APB flops are
       reset.

For the first three ``clk`` edges after ``rst_n`` falls, ``rsp_valid``,
``hint_rsp_valid`` and ``l2_req_valid`` can still show work that was in
flight, and the neighbours ignore them. After that they are low until new
work arrives. The same holds for ``pm_valid`` and the APB outputs on ``pclk``
after ``presetn`` falls.

First cycle after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~

In the first cycle after ``rst_n`` rises the ready outputs are still low. A
request held valid from that cycle is accepted when the ports open and is
answered normally, and so is a hint. An L2 response in that cycle has no
fetch outstanding and is ignored.

In the first cycle after ``presetn`` rises ``apb_pready`` is low. An access
started in that cycle waits for the refill and then completes normally. The
L1, hint and L2 ports are not affected.

Where requests meet
-------------------

The table gives the outcome wherever two requests meet on one address or
resource. Where it says the order is free, the bench accepts every outcome it
lists.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - case
     - outcome
   * - Same page from both ports in one cycle.
     - Only one port is granted per slot, so the two enter one slot apart in
       the order of the grants. If the page hits, both answer done one cycle
       apart. If it misses, the first allocates a walk and the second joins
       it at its own stage 4, and both answer in the same cycle from the
       completion slot, each with its own page offset and id. If the first
       was answered retry for want of a slot, the second is judged on its own.
   * - Same page twice from one port.
     - If the first hit, the second hits. If the first started or joined a
       walk, the second finds this port's requester taken and answers retry
       in its cycle 6, and a later retry hits once the walk has installed.
   * - Three same-page misses from one port and one from the other.
     - The first allocates, the other port's joins, and the second and third
       answer retry. The completion answers the first and the other port's
       request in the same cycle.
   * - Lookup of a page whose install is in slot c.
     - A lookup in a later slot reads the set after the write and hits. A
       lookup in an earlier slot misses, finds the entry completing and
       answers retry. A lookup whose stage 4 came before the entry became
       completing joins the walk if its port's requester is free. The point
       at which the entry becomes completing is not visible at the ports, so
       the bench accepts retry or an answer from the completion.
   * - Lookup of another page of the set that an install writes.
     - A lookup in a later slot reads the set with the new way. A lookup that
       read the set before the write has the way written marked valid and not
       uncorrectable by its stage 4, so if it misses, its walk installs into
       another way while the set has one free, and both pages then hit.
   * - Two walks to one set.
     - Each install takes its own victim, and the two pages end in two ways
       unless the set was full, in which case the round-robin counter names
       both victims in turn.
   * - Hint page and L1 request for one slot.
     - The L1 request wins whenever its port is granted and valid. The hint
       page takes only a slot whose granted port's valid is low.
   * - Hint accepted around an install slot.
     - The install keeps its slot and answers its requesters from it. The
       hint page takes the next slot whose granted port's valid is low, and
       the hint gives exactly one result per page.
   * - Hint page and an L1 walk for one page.
     - They do not interact. The hint page hits only after the install.
   * - Miss while every walk slot is busy.
     - Retry, in cycle 6. Slots that wait for a completion or hold a purged
       walk count as busy.
   * - Two walks end together.
     - They are installed one at a time, in turn by walk slot after the slot
       taken last (section Install).
   * - Walk-cache lookup and fill at one index.
     - The order is free. Either way the walk returns the same translation.
   * - APB purge with a walk in flight.
     - The walk is purged and its requesters answer retry, possibly after the
       ports have opened again. A completion slot that entered the pipeline
       before acceptance completes and may answer done. A fetch already on
       the pins stays there until taken, and the L2 controller must still
       answer the walk's outstanding fetch.
   * - APB purge and a miss of the same cycle.
     - A miss in stage 4 in the cycle of acceptance answers retry, and a walk
       started in that cycle is purged. Either way no translation read before
       the purge reaches the TLB or the walk cache.
   * - APB purge with lookups in the pipeline.
     - Hits answer done, misses answer retry. Requests waiting at the ports
       are accepted after initialization. Every request accepted before the
       ports closed answers done with the translation from before the purge,
       fault, error or retry. Every request accepted after the ports reopen
       is translated from the table as it then stands.
   * - Purge written during initialization or another purge.
     - The COMMAND write completes when the core has taken it. The purge is
       accepted when the running initialization ends, and a new
       initialization runs. Two purges written before acceptance make one
       purge with the later base.
   * - CHECK_ENABLE write or INJECT arming during traffic.
     - The new value takes effect in the core in some cycle before the write
       completes. Which lookups see it is free.
   * - CHECK_ENABLE write during the core's reload after ``rst_n``.
     - The APB copy already holds the new value, so the core ends with it
       whichever arrives first.
   * - Error event and a clear of its register in one cycle.
     - The clear acts first. The log holds the event and a counter reads 1.
   * - ``rst_n`` alone.
     - Everything in the core is abandoned with no response. The APB side
       goes on. A core-register access waits until the core is out of
       reset, but for an answer that the APB side keeps.
   * - ``presetn`` alone.
     - Translations, walks and hints go on unchanged. The APB registers are
       refilled from the core, so DIR_BASE reads the base in use and a base
       written since the last purge is lost. An access abandoned by the reset
       may or may not have reached the core.
   * - ``rst_n`` first, ``presetn`` during the core's reload.
     - If both resets are low together for at least three ``pclk`` cycles,
       both copies end at the reset values. If the core had already reloaded
       before ``presetn`` fell, the configuration from before the resets
       survives in both copies. In the window between, either outcome is
       allowed, and the two copies always end equal. No order deadlocks.
   * - ``presetn`` first, ``rst_n`` during the APB refill.
     - The same rule. If the core answered the refill before ``rst_n`` fell,
       the configuration survives, and if both resets were low together it
       does not.
   * - Access in the first cycle after ``rst_n`` ends.
     - Not accepted until the ports open, then answered normally.
   * - Access in the first cycle after ``presetn`` ends.
     - The APB access waits for the refill and completes normally.
   * - APB access to a core register while the core is in reset.
     - ``apb_pready`` stays low until the core is out of reset and answers,
       but for an answer that the APB side keeps (section APB registers),
       which completes with the state from before the reset. Any other access
       that the reset caught half done is sent again. A read then returns the
       core's state after the reset, and a write acts on it once config_valid
       is high. A COMMAND write made then is accepted after the
       reload and initialization, and a second initialization follows.
