Pickaxe-MMU design specification
================================

Pickaxe-MMU is the second-level TLB and page-walk unit of one core. It
answers translation requests from the core's instruction and data L1 TLBs,
walks a five-level radix page table held in the L2 cache when it misses, and
translates region-eviction hints for the L2 controller. Every storage and
datapath element is checked. The arrays carry SEC-DED, parity runs through the
lookup datapath to the response pins, the next-address adders of the walkers
are residue-checked with the address parity predicted, and two identical
walkers run each walk in lockstep.

The block is one level, ``pickaxe_mmu``, implemented flat in ASAP7 at 900 MHz.
It is built around 16 TLB arrays (``fakeram_256x64``), two walk-cache arrays
(``fakeram7_128x64``) and the thermal and droop sensor ``td_sensor``, and the
number of walk slots sets the size of its logic. What the ports and registers
do is stated in the interface specification, which a bench can be written
from. This document describes how the block is built.

Function
--------

The TLB has 8 ways by 256 sets of 4 KB pages, each way a tag array and a
data array, and each word a (64,57) SEC-DED codeword. Both L1 ports share one
lookup pipeline that starts one lookup per cycle, less a cycle for each
install. A hit is answered from the pipeline. A miss is handed to the miss
handler, which starts a walk, joins the request to a walk of the same page
already running, or answers retry.

A walk reads the directory entry of the request's address space at the
configured directory base plus eight times the ASID, then the five levels
indexed by virtual address bits 56 to 48, 47 to 39, 38 to 30, 29 to 21 and
20 to 12. Levels 3 and 2 can end in a 1 GB or 2 MB leaf, which is split into
the 4 KB page of the request when it is installed. A walk cache of 128
entries keeps the level-2 table origin of recently walked 1 GB regions and
lets a walk skip the directory and the top three levels. Up to
``WALK_SLOTS`` walks run at once, a number chosen in section Size.

Hints from the L2 controller name a region of pages. The hint unit looks them
up one page at a time in pipeline slots that the L1 ports leave idle, and a
miss ends the hint instead of starting a walk. Configuration, checker
enables, error injection, the error log, the counters and the sensor
controls sit behind an APB port on their own clock.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - item
     - value
   * - ``clk``
     - Core clock, 1.111 ns (900 MHz) in mode ``func``.
   * - ``pclk``
     - APB and sensor clock, 10 ns (100 MHz), asynchronous to ``clk``.
   * - modes
     - ``func``, and ``shift`` with both clocks at 10 ns.
   * - ``rst_n``
     - Core reset, active low, through a two-flop reset synchronizer on
       ``clk``.
   * - ``presetn``
     - APB reset, active low, through a two-flop reset synchronizer on
       ``pclk``, and through a second one on ``clk`` that the core watches.
   * - supplies
     - ``VDD`` and ``VSS``, and ``VDD_SNS`` for the sensor alone.
   * - corners
     - Setup at SS (0.63 V, 100 C), hold at SS and FF. Clock uncertainty
       30 ps for setup and 8 ps for hold.

Port budgets, in and out, are 445 ps for the L1 ports, 500 ps for the hint
port, 610 ps for the L2 port and 5 ns for the APB and ``pm_`` ports and for
every port in mode ``shift``. Every port is driven by ``BUFx2_ASAP7_75t_R``
and loaded with 5 fF. The locked limits of the sign-off configuration hold
these figures.

Every flop but those of the synchronizers and ``apb_reset_awaited`` has a
synchronous, active-high reset from its domain's synchronizer, because the
ASAP7 scan flops have neither set nor clear. A
synchronous reset acts two or three edges after the pin falls, so each ready
output is the AND of its registered grant and the raw reset pin. These four
gates are the only places where a raw reset meets logic outside the
synchronizers, and their paths are bounded as asynchronous inputs.

The core side of the register crossing is the exception. Its request
synchronizer, its acknowledge and its discard mark take ``core_apb_reset``,
and its answer register is cleared by the core reset only while the
acknowledge is low. A core reset therefore reaches the answer only through
the handshake. While the acknowledge is up, a core reset sets the discard
mark instead, and the core answers nothing while it is in reset.

Only two things cross between the clock domains, the register access and
configuration handshakes. Each is a four-phase request and acknowledge, both
passed through ``pickaxe_synchronizer``, with the data held stable while the
request is up. The register access also carries the discard mark from
``clk`` to ``pclk`` through a synchronizer of its own. The APB side takes the
core's answer when it sees the acknowledge and not the discard mark, both
synchronized, and the answer stays unchanged until the acknowledge falls,
which the APB side waits for before its next request. A discarded answer is not taken,
and the access is sent again once the acknowledge has fallen. Besides them, the APB side's synchronized reset is carried
into ``clk`` to hold the core off, as described below.

Either reset may rise first at power-on. The core watches the ``presetn`` pin
through a reset synchronizer of its own on ``clk``, ``u_core_apb_reset``,
whose output ``core_apb_reset`` is high while the core sees the pin low. In
``u_control`` a second reset synchronizer on ``clk``, ``u_apb_reset_sync``,
takes the APB side's own synchronized reset ``apb_reset``, and its output
``apb_reset_seen`` is high while the core sees the APB side in reset. The
flop ``apb_reset_awaited`` is set while ``core_apb_reset`` is high and
cleared once ``apb_reset_seen`` has been seen high. While any of the three is
high (``apb_held``), the core takes neither the register-access request nor
the reload acknowledge from the APB side.

So the core takes nothing from the APB side from the time it sees the pin low
until it has seen the APB side's reset come and go. The pin closes the gate
at power-on, before any APB flop holds a known value, and the APB side's
reset opens it once the APB flops have held their reset values for at least
one ``pclk`` cycle, however late ``presetn`` reaches either synchronizer.
These five flops take no reset of their own, so an ``rst_n`` in that window
cannot open the gate early. The path from the pin to ``u_core_apb_reset`` is
bounded to one ``clk`` period, so that the core's view of ``presetn`` stays
within a cycle of its view of ``rst_n`` at power-on. The interface
specification's Resets section gives the power-on rule of each release.

Release 1.2 made the change as an ECO on release 1.1's layout, with three
flops without reset on ``clk`` that watched the raw pin and no view of the APB
side's reset. That scheme holds the core off only while ``presetn`` reaches
the synchronizers of the two domains within about one ``clk`` period of each
other, counting ``pclk``'s insertion. The review of release 2.0's plan showed
in simulation that with ``presetn`` reaching ``u_apb_reset`` 1.5 ns or more
after the core's first flop on ``clk``, the core takes the APB side's
handshake flops before they are reset (design review, section Power-on reset
order in the RTL). Release 1.2's arrival report timed the handshake leg of
that sum but not the leg from the pin to ``u_apb_reset``. Release 2.0 no
longer depends on either.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 24 18 58

   * - unit
     - instance
     - function
   * - translate
     - ``u_translate``
     - Request front end and slot arbiter, lookup pipeline across the four
       slices, miss handler and walk table, install, hint unit, array
       initialization.
   * - walk unit
     - ``u_walk``
     - Walkers ``u_walker_a`` and ``u_walker_b`` (module ``pickaxe_walker``),
       the walk cache and its initialization, the L2 port.
   * - control
     - ``u_control``
     - APB register file, configuration copies, error log and counters,
       injection controls, the clock-domain handshakes and the sensor
       interface. ``u_apb_reset_sync`` carries the APB side's reset into
       ``clk``, and ``apb_reset_awaited`` holds the core off until it has
       been seen.
   * - sensor
     - ``u_sensor``
     - ``td_sensor`` black box on ``pclk``.
   * - reset synchronizers
     - ``u_core_reset``, ``u_apb_reset``, ``u_core_apb_reset``
     - Two flops each. ``u_core_reset`` takes ``rst_n`` on ``clk``,
       ``u_apb_reset`` takes ``presetn`` on ``pclk`` and
       ``u_core_apb_reset`` takes ``presetn`` on ``clk``. A fourth,
       ``u_control.u_apb_reset_sync``, takes the APB side's reset on
       ``clk``.

SRAMs are reached only through ``pickaxe_tlb_ram`` and ``pickaxe_walk_ram``,
clock gates only through ``pickaxe_clock_gate`` and synchronizers only through
``pickaxe_synchronizer`` and ``pickaxe_reset_synchronizer``. Clock gates serve
wide register groups that load rarely, which are the walk-slot state, the hint
registers, the install unit's codeword registers, the configuration copies and
the error log. Each walk slot has two gates, one for the fields loaded at walk
start and one for the rest, and reset is part of both enables.

Slot arbiter
~~~~~~~~~~~~

The slot arbiter grants one pipeline slot per cycle. ``req_ready`` is the
registered grant of the next slot, so an accepted request enters the pipeline
at once and never waits behind another. The grant for slot c + 1 is registered
at the end of cycle c from the ports' valids, the last grant, the install
reservation and the open state, by the rules of the interface specification,
section Slot arbitration. An install reserves its slot a cycle ahead and drops
both grants for it.

A hint page is decided in its slot. It enters the request register only when
the slot was granted to a port whose valid is low in that cycle. Install,
initialization and closed slots are granted to no port, so a hint page never
takes one of them, and no hint page is looked up between the acceptance of a
purge and the end of initialization. The hint unit's grant rises one cycle
after the unit goes idle. The unit forms the next page from byte carries
registered a cycle early, which is safe because a page stays in the unit for
at least 8 cycles.

Miss handler
~~~~~~~~~~~~

The miss handler keeps one entry per walk slot. An entry holds the ASID and
page, the set, the valid and uncorrectable ways seen by the miss, up to one I
and one D requester (id and page offset with its lane parities), and flags for
completing and purged. A way whose word had a double-bit error counts as
uncorrectable and not valid.

A lookup that did not hit is decided in stage 4 by the rules of the interface
specification, section Misses and walks, and the table is loaded at the edge
that ends stage 4. The purge state read by the first rule includes a purge
accepted in that same cycle. Without it, a miss in stage 4 at acceptance
allocates an entry that the purge does not mark, and that walk reads the walk
cache before initialization and installs a translation from before the purge.
An allocation pulses ``walk_start`` in the next cycle.

Install
~~~~~~~

The install unit takes one walk end at a time, and only while the block is
open, so a completion waits from the acceptance of a purge until
initialization ends. When it takes a completion it marks the entry completing,
encodes the tag and data codewords into its codeword registers and reserves
the next slot. The SRAM write data comes straight from those registers, which
are cleared when initialization starts, so the request register carries only
the address and the per-way select and write. Whether the slot runs as purged
is decided once, in the cycle it enters the request register, where a purge
accepted in that same cycle counts. The unit keeps that decision with the
completion's status until stage 5, so the write and the answer follow the
same decision. The unit is free again once its slot has passed stage 5, so at
most one slot in seven is an install.

The victim is chosen at edge 1 of the install slot from the entry's vectors at
that edge, by the rule of the interface specification, section Install, and
the round-robin counter moves when the completion is taken. While an install
of way w in set S is in flight, every busy entry of set S, including one
allocated in that time, and every lookup of set S in stages 2 to 4 see w as
valid and not uncorrectable, because these lookups read the set before the
write. Without the valid mark a walk allocated by one of them would later
evict the new page while the set still has an invalid way, and without
clearing the uncorrectable mark the same happens through a way whose
double-bit error the write has just replaced.

The requesters are read at edge 5 of the install slot, so a request that
joins the walk in the cycle the completion is taken is answered in that slot.
The stage-5 merge-parity and concatenation checks cover the completion's
responses as they cover hits.

Purge
~~~~~

A purge is accepted only while the block is open, so a purge written during
initialization is accepted when the block opens. The directory base travels
with the COMMAND write and is held in the core until acceptance, and a second
purge written before acceptance replaces it. At acceptance the core loads that
base into its copy, the ports close and ``walk_purge`` is pulsed. Completions
and hint pages wait while the block is closed. Initialization starts once the
pipeline has drained, which means that nothing is in stages 0 to 4 and no
install is reserved. A hint in progress waits through the purge, and its later
pages miss in the initialized TLB, so it ends with dropped.

Walk unit interface
~~~~~~~~~~~~~~~~~~~

The translate unit and the walk unit meet on these signals, all on ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - signal
     - meaning
   * - ``walk_start_valid``
     - One-cycle pulse that starts a walk in ``walk_start_slot``.
   * - ``walk_start_vpn``, ``walk_start_asid``
     - Page (va[56:12]) and ASID of the walk.
   * - ``walk_start_index_par``
     - Parity of the five level indexes, va[20:12] in bit 0 up to va[56:48]
       in bit 4, carried from the request register.
   * - ``walk_start_asid_par``
     - Parity of asid[4:0] in bit 0 and of asid[11:5] in bit 1.
   * - ``done_valid``, ``done_ready``
     - End of a walk. The walk unit offers its finished slots in turn,
       starting after the slot taken last, and holds the offered one until
       ``done_ready``.
   * - ``done_slot``, ``done_status``
     - Slot and status (done, fault, error or retry) of the walk that ended.
   * - ``done_frame``, ``done_frame_par``, ``done_attr``, ``done_attr_par``
     - Frame of the 4 KB page with its lanes, attributes with their parity,
       all zero unless the status is done.
   * - ``walk_purge``
     - One-cycle pulse at purge acceptance. The walk unit marks every busy
       slot purged, and also a slot whose ``walk_start`` arrives in the same
       cycle.
   * - ``walk_init_start``, ``walk_init_done``
     - Start of the walk-cache initialization, pulsed with the TLB's own after
       every core reset and every purge. ``walk_init_done`` is low from the
       cycle of ``walk_init_start`` until the 128 sets are written, and after
       reset until the first initialization ends.

A purge in the same cycle as a walk start must mark the new walk as well.
Otherwise the walk table holds that slot purged while the walk unit does not,
and the walk goes on fetching and fills the walk cache with entries read
around the purge. A purged walk sends no further fetch. A fetch already in the
request register stays on the pins until the L2 takes it, and the walk ends
with retry when that fetch's response arrives, or at once when it has no fetch
on the pins or outstanding. Its slot stays busy until then, so no new walk
takes the slot while a response for it is still due. A walk-cache fill or a new fetch that falls on the edge of
``walk_purge`` is suppressed.

Walk unit
~~~~~~~~~

Walker A drives the L2 port and walker B only computes. The two are kept as
separate instances through synthesis and repair with no logic shared between
them, so that the lockstep compare checks two copies. They compare a 127-bit
word of each step's results, and a mismatch there restarts the walk. Walker
B's other outputs are compared in every cycle, and a mismatch there is logged
as lockstep but restarts nothing.

The address-parity checker compares the parity of the registered sum with the
predicted lanes, and the predicted lanes drive ``l2_req_addr_par``. The
carried parity of a level index is split at the byte boundary of the address
from the parity of the 4 index bits above it. For a large page the frame's
lanes are predicted from the leaf's lanes and the parity of the virtual
address bits that fill the frame below the page size, and the attribute parity
comes from data lane 0. The walk cache serves initialization first, then a
fill, then a lookup. The error outputs of the walk unit are registered.

Pipelines
---------

A request on the pins in cycle 0 is captured at edge 0, and a value loaded at
edge N is on the pins in cycle N + 1. The hit path registers at six edges.

.. list-table::
   :header-rows: 1
   :widths: 7 22 71

   * - edge
     - place
     - work before the edge
   * - 0
     - south band, at the pins
     - Request register with the address and the per-way select and write.
       The slot was granted a cycle earlier. A request with VA bits 63 to 57
       set is marked in front of the register.
   * - 1
     - SRAM address pins
     - Index and select travel up the four slice channels, with the write
       data from the install unit's codeword registers. The SRAMs capture
       address and write data at this edge, so the SRAM input latch is this
       stage's register. The VA and ASID parities are generated from the
       request register's outputs and registered here.
   * - 2
     - slice channel
     - SRAM read and SEC-DED check and correction of all 16 words,
       registered in the channel.
   * - 3
     - slice channel
     - Tag compare with tag-parity, index-parity and multiple-hit checks.
       Hit bits travel down the channel to the data row.
   * - 4
     - slice foot
     - Two-way merge of the slice with parity. The miss handler decides a
       lookup that did not hit and updates the walk table.
   * - 5
     - south band, at the pins
     - Four-way merge across the slices, page-offset concatenation with
       parity prediction and the concatenation check, status, response
       register.

The index stage and the SRAM read stage take an estimated 650 ps and 880 ps
at SS. Both estimates rest on the fakeram abstract and on its timing model,
which exists at the typical corner only.

A walk step runs from an entry arriving on ``l2_rsp`` to the next fetch on
``l2_req``.

.. list-table::
   :header-rows: 1
   :widths: 7 93

   * - edge
     - work before the edge
   * - 0
     - Entry register. One step enters per cycle, an L2 response that
       matches an outstanding fetch at the pins ahead of the lowest slot
       waiting to launch a fetch. Any other response is not taken.
   * - 1
     - Data parity check, entry decode, next index with its predicted parity.
   * - 2
     - Next-address add.
   * - 3
     - Residue check of the registered sum, lockstep compare of walkers A and
       B.
   * - 4
     - Request register, on the pins in cycle 5.

Because steps enter one at a time, edge 3 has a single candidate and needs no
arbitration. A step that finds the request register busy at edge 4, or whose
walk has been purged by then, does not load it and is run again from the
slot's stored origin.

The residue check has its own cycle because the add and the check do not fit
one period at SS. With an RVT clock-to-output of about 90 ps, a 64-bit add of
about 400 ps and a mod-3 residue of about 550 ps, the compare, setup,
uncertainty and derate bring the path to about 1,250 ps against 1,111 ps.

Error handling
--------------

A single-bit array error is corrected in line and counted. A double-bit error
makes its way miss, is logged, and makes that way the victim of the install
that follows, so the bad word is overwritten by a good one. A tag-parity,
index-parity, merge-parity or concatenation-parity error, or a multiple hit,
answers error and is logged. The index parity stored in every tag and data
word catches an address fault on one array that would return a frame from the
wrong set with clean ECC and parity.

The walk-cache words carry SEC-DED and the same index parity, and the tag
word a parity of its region and ASID, so an address fault on a walk-cache
array turns into a walk-cache miss. Fault lookups with VA bits 63 to 57 set
read no array.

An L2 response with a data parity error or ``l2_rsp_err`` repeats that fetch
once, and a second failure ends the walk with error. A residue,
address-parity or lockstep mismatch is logged and restarts the walk from the
directory without the walk cache, at most twice, and a third mismatch ends
the walk with error. Every checker has an enable and an error injection over
APB, so each one can be exercised from the ports. An injection acts whether
or not its checker is enabled, and each unit holds an injection off once it
has acted until control has cleared the armed bit.

An APB purge closes the ports until initialization ends. From the moment the
core accepts it, a miss starts no walk, and walks in flight install nothing in
the TLB or the walk cache and answer retry, but for a completion that had
entered the pipeline before acceptance, which installs and answers. The directory base is taken from
the APB registers only at a purge or a core reset, while the ports are closed,
so no walk sees half of a new base.

Each reset acts on its own domain. A core reset abandons all work and reloads
the core's configuration from the APB copy. An APB reset leaves the core's
configuration alone and refills the APB copy from it. When the resets
overlap, each copy is restored from the other only if that one is valid, and
otherwise both take the reset values, so the two never wait on each other.

Size
----

The first synthesis (ORFS with Yosys at the WC corner, counting both walker
copies and the 19 macros) gave the cell counts below for each legal value of
``WALK_SLOTS`` (record "Trial synthesis and the choice of WALK_SLOTS").

.. list-table::
   :header-rows: 1
   :widths: 30 30

   * - ``WALK_SLOTS``
     - cells
   * - 2
     - 30,359
   * - 3
     - 32,570
   * - 4
     - 35,682
   * - 5
     - 38,272
   * - 6
     - 41,499

Each slot adds about 2,800 cells for the two walkers. No legal size reaches
the requirements' estimate of about 50,000 cells, and 6 comes nearest, so
``WALK_SLOTS`` is 6. The 3-bit L2 id covers six slots. At 6 slots the cell
area is 17,333 um2 including the macros listed under Floorplan, so the logic
takes about 5,230 um2 before scan insertion and repair.

Floorplan
---------

The macro area follows from the abstracts.

.. list-table::
   :header-rows: 1
   :widths: 34 10 22 18

   * - macro
     - count
     - size (um)
     - area (um2)
   * - ``fakeram_256x64``
     - 16
     - 16.72 x 42.0
     - 11,236
   * - ``fakeram7_128x64``
     - 2
     - 16.72 x 21.6
     - 722
   * - ``td_sensor``
     - 1
     - 12 x 12
     - 144
   * - total
     -
     -
     - 12,102

The plan sized the core for about 7,500 um2 of logic after repair. At 54 %
utilization, counting cells, taps and macros over the core, that core is
19,602 / 0.54, about 36,300 um2, and an aspect of 1.6 to 1 makes it about
241 um wide and 150.6 um high. The outline was fixed at RTL freeze from the
synthesized area, in commit ``db855bb``. The logic then came to 5,987 um2
once every flop was a scan flop, a figure whose run was not recorded, and
taps, repair, the clock tree and hold buffers had added 17 % to that in the
first pass through routing (record "Routing to GDS and the first whole
sign-off run"). The core is sized for 12,102 + 5,987 x 1.17 um2 at 54 %.
That makes a core of 35,428 um2 and a die of 240.73 x 150.66 um, within 2 %
of the planned core. The floorplan stage holds that die as fixed figures and
no longer derives it from the netlist, so that release 2.0, whose netlist is
smaller, keeps the outline, the pins and the array places of release 1.2.
The widths and heights below are derived for the planned core and are
checked against the frozen outline. In release 1.0's build the
floorplan stage reports 18,095 um2 of cells and macros, 5,993 um2 of them
logic.

The arrays form four way-pair slices. Slice s holds ways 2s and 2s + 1 on
either side of a vertical logic channel of about 16 um, with the array pins
facing the channel (west array ``MY``, east array ``R0``). A slice is
16.72 + 16 + 16.72, about 49.4 um wide, and four take 198 um. The remaining
43 um of width leaves about 8.6 um between neighbouring slices and at each
edge. The lower row holds the data arrays and the upper row the tag arrays,
so that only the hit bits travel down to the data side and each slice sends
one merged way south.

From south to north the core is stacked as follows.

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - band
     - height (um)
     - contents
   * - south band
     - 34 to 38
     - Port registers, arbitration and final merge under the I and D pins in
       the west. Hint unit, both walkers and the two walk-cache arrays under
       the hint and L2 pins in the east.
   * - data row
     - 42
     - Data arrays of the eight ways, slice feet.
   * - gap
     - 20
     - Sensor, channel logic crossing between the rows.
   * - tag row
     - 42
     - Tag arrays of the eight ways.
   * - north band
     - 8
     - APB logic, synchronizers, ``pm_`` registers.

The rows, the gap and the north band take 42 + 20 + 42 + 8 = 112 um. Of the
planned core height that leaves 38.6 um, and the south band keeps 34 to 38 um
of it once the halo under the data row is taken. A smaller outline takes its
height from the south band, which needs the core to stay at least 146 um
high. A walk-cache array is 21.6 um
high, which leaves 12 to 16 um of cell rows beside it in the band.

The sensor sits in the gap between slices 1 and 2, clear of every channel.
With its 3 um cell keep-out it needs 18 um of the gap's 20 um. Its center lies
on the core's vertical center line and 38.6 + 42 + 10 = 90.6 um above the
south edge. The block center is 75.3 um above that edge, so the sensor lies
about 15 um from the center, inside the 20 um that the requirements allow.
The nearest channels, of slices 1 and 2, stay about 12 um away on either
side. No routing on M1 to M4 passes over the sensor.

The south edge carries 592 pins, one every 0.41 um over the 241 um edge. They
alternate between M5 and M7, so each layer carries 296 pins at about 0.81 um,
which is 17 tracks of M5 (48 nm pitch) or 12 tracks of M7 (64 nm pitch) per
pin. In pin order the I and D ports take the western 128 um and the hint and
L2 ports the eastern 113 um, which places the lookup front end and the
walkers under their own pins. Signal routing uses M1 to M7 and the pins M4 to
M7, with M8 and M9 left to power.

Clocking
--------

``clk`` enters at the north edge and runs down a designed trunk of BUFx16f
buffers: a root under the pin, a centre buffer at the foot between the middle
slices, one driver for each half, a tap at the foot of each slice and four taps
across the south band, on a driver of their own in each half. Clock gates hang
on gate taps that stand among them and are fed like register taps, or from the
centre for the miss entries' gates, whose registers span two slices. The tree
builder works below the taps only, with BUFx12 cells routed on M5 to M7, and
the trunk runs at double spacing. The SRAM clock pins hang on the register
tree of their own channel rather than on a separate macro tree, so the SRAM
capture at edge 1 and the channel registers around it share one balanced
branch. Each SRAM has a leaf buffer of its own beside its clock pin, fed from
the net above the leaf of its nearest register. The port registers under the
south pins stay within 55 ps of their mean arrival at every corner.

``pclk`` serves only the north band and the sensor, with one branch down to
the sensor in the gap. The clock gates are ``ICGx1_ASAP7_75t_R`` cells behind
``pickaxe_clock_gate``. In mode ``shift`` both clocks run at 10 ns through the
same trees.

Power
-----

Power straps run on M8 and M9 only, with rails on M1 and M2 and via stacks
between them. The M9 straps run north to south in ``VDD`` and ``VSS`` pairs,
eight pairs to a slice, centred on every channel and gap, each strap 1.6 um
wide and 1 um from its partner. One more ``VDD`` strap stands under the pad of
the bump column that overhangs the west edge. The M8 straps run east to west,
0.40 um wide and centred on a rail of their own net every 1.62 um, and pass
between the other net's stacks. Each stack from a rail to an M9 strap is two
cuts wide, so that it takes few of the M3 to M7 tracks under the strap. The
arrays' M4 supply pins reach the M9 straps over them by stacks of the same
width. Across each array, 0.24 um M8 straps lie in the gaps between its pin
rows, clear of the rows' stacks, and are joined to the M9 straps that cross
the array and, where the geometry allows, to the ends of the channels' M8
straps, so that each array is fed from its neighbours' straps as well.
``VDD`` and ``VSS`` are fed at bump sites on a 40 um pitch for each net, the
``VSS`` sites half a pitch off the ``VDD`` sites in both directions, and every
strap under a site's 16 um pad is given to sign-off as fed. The ``VDD_SNS``
bump takes the place of one ``VDD`` site over the sensor's own M9 strap, and
the lattice is aligned on it. ``VDD_SNS`` runs on its own M8 and M9 straps
over the sensor, and the main grid is cut around them. The sensor's ``VSS`` is
the main ``VSS``.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - net
     - static drop
     - load taken
   * - ``VDD``
     - 2.5 %
     - 4 mW for each of the 16 TLB arrays and 2.5 mW for each walk-cache
       array (69 mW in all), and the cells at the workload's activity
   * - ``VSS``
     - 2.5 %
     - the same
   * - ``VDD_SNS``
     - 2 %
     - 0.5 mW for the sensor

At the 0.7 V of the typical corner, where static drop is judged, the arrays
alone draw about 99 mA from ``VDD`` and 2.5 % is 17.5 mV. The macro powers are
taken as given, not from a characterized model. The feed of ``VDD_SNS`` is
described in the integration notes.

Test
----

Every flip-flop is a scan flop (ASAP7 ``SDFH``), the synchronizer flops
among them. The five flops that hold the core off at power-on, those of
``u_core_apb_reset`` and ``u_control.u_apb_reset_sync`` and
``apb_reset_awaited``, are on the ``clk`` chains like any other. There are
eight ``clk`` chains on ``scan_in[7:0]`` and ``scan_out[7:0]`` and one
``pclk`` chain on ``scan_in[8]`` and ``scan_out[8]``. They are stitched by location after
placement and stitched again once the clock tree is built, leaf by leaf and
branch by branch from the latest clock to the earliest, so that a flop's scan
neighbour is mostly clocked no later than the flop itself. A synchronizer's
first stage is followed on its chain by its own second stage, so that its
output reaches nothing beyond the synchronizer but that stage's scan input,
and no chain ends on a synchronizer stage. Every clock gate takes ``scan_en``
on its test enable, so the gated registers shift. The platform's default list
of cells not to use bars ``SDF*`` and ``ICG*``, so the flow replaces it with a
list that keeps the platform's other entries and allows those two. A
simulation of the shifted netlist passes a pattern through every chain.

Verification plan
-----------------

The interface specification and a Python reference model (in ``model/``) come
before the RTL. The model implements the interface specification at the level
of transactions and gives the bench its expected responses, results and
register contents. The self-checking testbench is written from the interface
specification alone, independently of the RTL. It runs as twelve runs,
selected by name, which together take less than 40 seconds.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - covers
   * - ``test=workload``
     - Both L1 ports valid in every cycle with hits and installs
       interleaved. Prints ``FIGURE lookup_rate_pct``,
       ``FIGURE hit_latency_cycles`` and ``FIGURE walk_step_cycles``, asserts
       the latency of every hit, and gives the activity for power.
   * - ``test=miss``
     - Walks of every shape, with and without a walk-cache hit, 1 GB and
       2 MB leaves, every fault, L2 responses out of order and with
       ``l2_req_ready`` low, all walk slots busy, victim choice, and the
       directed case ``stray_responses``.
   * - ``test=hint``
     - Regions that hit throughout, a miss in mid-region, a region counting
       past VA bit 56, ``hint_rsp_ready`` held low, hints beside L1 traffic.
   * - ``test=errors``
     - Every injection with its expected outcome at the ports, log and
       counters, some with their checker disabled, log overflow, counter
       saturation, L2 errors twice on one fetch, a walk that mismatches three
       times, and the directed cases ``join_marks`` and ``corrected_data``.
       The run also gives the array models their upset words.
   * - ``test=reset_core``
     - ``rst_n`` in mid-traffic with walks, completions and a hint in flight,
       a request in the cycle the reset falls and in the first cycle after it
       ends, an APB access to a core register during the reset, the reload
       of a base written without a purge.
   * - ``test=reset_apb``
     - ``presetn`` in mid-traffic with every translation after it checked, an
       APB access in the first cycle after the reset ends, the refill of the
       registers, the sensor restart.
   * - ``test=reset_overlap``
     - Both resets overlapping and staggered in both orders, and power-on,
       with the configuration of both copies checked afterwards.
   * - ``test=purge``
     - Purges with walks in flight and lookups in the pipeline, a page table
       changed before the purge, a new directory base taking effect, STATUS
       during and after, and the directed cases ``purged_completion`` and
       ``purged_install``.
   * - ``test=apb``
     - Every register, field, access type and reset value, unmapped offsets,
       wait states on core registers, sensor control and the ``pm_`` port.
   * - ``test=collisions``
     - Each row of the interface specification's table of meeting requests,
       among them three same-page misses from one port with one from the
       other, and the directed case ``fair_completion``.
   * - ``test=random``
     - Constrained random traffic on all ports against the reference model,
       with random L2 latency and order.
   * - ``test=review``
     - The directed cases of the protocol models' counterexamples.

Every run powers the block on from a random state of its flops, named by
``+verilator+rand+reset+2 +verilator+seed+N``, in the order that
``+power_on`` names. In ``ordered``, the order of release 1.1, ``rst_n`` rises
after ``presetn``'s third ``pclk`` edge at the times that the stream gives.
In ``core_first``, ``rst_n`` rises before that edge and long before
``presetn``, and in ``apb_first`` ``presetn`` rises first. These two orders
take their release times from ``+rise_ns=RST_N,PRESETN``, and five runs use
each of them. After the power-on the bench reads the configuration, STATUS,
INJECT, the error log and the counters through APB, walks and hits two pages
at directory base 0, reads the log and counters again and purges, and only
then starts the stream. The four-state reset check runs in the orders
``ordered`` and ``core_first``, on the RTL as written, on the RTL with each
process written as multiplexers by Yosys and on the netlist. Icarus takes an
unknown ``if`` condition as false, while an unknown select gives an unknown
result wherever the two inputs differ, so only the second and third forms
show an unknown that reaches a decision.

Each run replays a stream of commands that the reference model generates.
Six directed cases need port timing or array words that a stream cannot
express, so the bench runs them itself after the stream of their run. Each
builds its own page tables under its own directory base and starts from a
core reset, and each checks from the ports that it reached the state it is
written for.

* ``join_marks`` (``test=errors``). Two installs armed with TLB_DOUBLE
  leave double-bit errors in ways 0 and 1 of one set, and the next install
  writes way 0 of another set. Five walks held at their leaves keep walk
  slots 0 to 4 busy, so a D-port miss in the bad set walks in slot 5 with
  both ways marked uncorrectable, and an I-port request for the same page
  joins that walk. A join changes no mark, so the install replaces way 0. A
  later hit on the page must log class 2 for way 1 of the set and count one
  uncorrectable error. The leaf must be fetched with ``l2_req_id`` 5, and
  both requesters must answer in the same cycle.
* ``corrected_data`` (``test=errors``). A model of either array, given a
  word by its plusarg (``+fakeram_256x64_upset`` or
  ``+fakeram7_128x64_upset``), inverts bit 0 of that word at its first read
  of it and the next bit at each later read. The errors run gives them the
  codeword of a TLB data word and of a walk-cache data word, which the bench
  computes from the interface specification and compares with the
  plusargs. The case installs the TLB word into way w of one of eight sets
  of even parity, after w other pages, and fills a walk-cache entry with the
  other word. Sixty-four hits on each way and 64 walks through the entry
  then meet every position of both words once. Each must answer done with
  the clean translation, and each walk must fetch only its level-2 and
  level-1 entries. After the first read of each array, ERROR_LOG must hold
  class 1 with the way and set, or class 12 with the walk slot and index,
  with ERROR_ADDRESS and a CORRECTED_COUNT of 1. After the 64th the count is
  64, the log shows overflow, and the other counters are zero.
* ``purged_completion`` (``test=purge``). With CHECK_L2_PARITY off, six
  D-port walks read leaves whose parity is wrong in the lane of frame bits
  11 to 4, so only the lane checks of a done answer could see it. In each of
  ten trials the purge starts one ``pclk`` cycle later. A walk busy at the
  acceptance is purged, so every first answer after the ports reopen must be
  retry. That includes a walk that had ended done before the acceptance and
  waited for the install unit with its frame. The case fails unless some
  trial had such a walk, seen as a leaf on the pins at least 8 cycles before
  the ports closed and a first answer after they reopened.
* ``purged_install`` (``test=purge``). A D-port miss walks while the I port
  looks up the same page in every cycle, and a purge is swept so that the
  block closes in every cycle from one before the leaf response to one after
  the walk's answer. The close is read from the fall of ``hint_req_ready``.
  A walk that answers retry must have let no lookup hit its page before the
  ports reopen, and the sweep must see both done and retry answers.
* ``stray_responses`` (``test=miss``). A first walk measures the cycle of
  its level-5 fetch after the directory response in cycle r. The walk is
  then repeated with a response for its slot in each cycle from r + 1 to the
  cycle before the fetch is offered, and, with ``l2_req_ready`` low from
  r + 1 to r + 11, in each cycle in which the fetch waits on the pins, each
  with good and with wrong data parity. Responses for the idle slots and for
  ids 6 and 7 follow. Every walk must answer from its real entries with six
  fetches, no two fetches of one id may be outstanding, and ERROR_LOG,
  L2_ERROR_COUNT and MISMATCH_COUNT must stay zero.
* ``fair_completion`` (``test=collisions``). After four walks fill the walk
  cache for four 1 GB regions, both ports miss on 320 new pages of those
  regions in every cycle with an L2 latency of one cycle, so every walk
  makes two fetches. Every walk must answer within 5 + 7 x ``WALK_SLOTS``
  cycles of its leaf response, one walk step and one completion for each
  walk slot.

The mutant check draws 30 mutants over all modules and 20 in control logic.
Two of them act only on a data word that holds an odd number of inverted
bits. One inverts a syndrome bit at one position's correction in the decoder
of the data word of way 3, the other inverts one term of the walk-cache data
syndrome. Every array word is written through an encoder, and the injections
invert data codeword bits 3 and 5 together, so a data word holds a single-bit
error only where an array model's upset puts one. The case
``corrected_data`` does so at each position of the data word in every TLB
way and in the walk cache. With it the function group, ``signoff run
signoff/pickaxe_mmu.toml -j 6 --only lock,design,bench,coverage,mutants
--out build/signoff/function`` (``make function SIGNOFF_CORES=6``), catches
30 of 30 mutants and 20 of 20 in control logic. The run ``test=errors``
catches the first of the two with a hit on way 3 that answers error, and the
second with a walk-cache hit that fails its index parity check and walks from
the directory (record "Single-bit errors in data words").

Two Murphi models, one of the walk messages and one of the lookup pipeline
with its walk slots and installs, are checked by ``make model`` outside CI.
Their scope and what they leave out are described in the protocol model
notes. The rules that their counterexamples forced are written into the
sections Slot arbiter, Miss handler, Install, Purge and Walk unit interface
above. Each counterexample is a directed case of ``test=review``.

Sign-off
--------

The design is signed off by ``signoff run signoff/pickaxe_mmu.toml``, which
includes the locked limits ``signoff/pickaxe_mmu.limits.toml``. It runs the
bench on the RTL and the netlists with coverage and mutants, equivalence,
clock-domain crossings, setup and hold in modes ``func`` and ``shift`` at SS
and FF with extracted parasitics and 5 % OCV, port budgets and skew at the
port registers, slew, capacitance and fanout, placement, routing, the power
grid, static IR drop, DRC and LVS.

The project's own scripts cover what the command does not measure.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - script
     - target
   * - scan shift simulation
     - A pattern passes through each of the nine chains.
   * - four-state reset simulation (Icarus)
     - No control output is unknown after reset.
   * - register crossing sweep (Icarus)
     - With 0.2 ns more delay on the crossing's done path than on its data,
       a core reset swept over one ``pclk`` period across the edge that takes
       a read, a refill and a write tears no answer, and both configuration
       copies end equal in an allowed state.
   * - floorplan check
     - Utilization, sensor keep-out and its routing blockage, pin sides,
       macro orientation, chains and routing layers of the placed design.
   * - ``VDD_SNS`` drop
     - Static drop of the sensor supply within its budget.
   * - SLVT share
     - SLVT cells at most 35 % of all cells.
   * - ``scripts/check_walkers.py``
     - The final netlist holds two complete walkers with equal flop counts.

CI runs ``signoff run --only lock,design,bench,coverage,mutants``, the
four-state reset checks on both forms of the RTL and on the synthesized
netlist, the register crossing sweep, the flow through global placement, the floorplan check and
``signoff run --early`` on every landing. ``make signoff`` rebuilds the block
from a clean checkout to GDS and runs the command and the scripts. A target
that is not yet met stands in ``signoff/pending`` with its figure.

The cell counts and areas in section Size are from the first synthesis, and
the figures of the placed and finished block are in the run records. Every
other figure in this document is a plan or an estimate.
