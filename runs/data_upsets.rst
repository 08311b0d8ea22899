Single-bit errors in data words
===============================

Pickaxe-MMU corrects single-bit errors in line, in each of the 16 TLB words
that a lookup reads and in both walk-cache words that a walk reads. Until
this change the bench never gave a data word such an error. TLB_SINGLE and
WALK_CACHE_SINGLE invert tag codeword bit 3, and TLB_DOUBLE and
WALK_CACHE_DOUBLE invert data codeword bits 3 and 5, so the data decoders
only ever met clean words and double errors. This record adds a read upset
to the array models and a bench case that uses it, and reruns the function
group.

Cause
-----

In ``make signoff`` on a clean clone of commit ``3bb086c`` (record "Release
1.1"), two of the 50 mutants drawn survived, both in the syndrome of a data
word::

   2,all,survived,,"rtl/pickaxe_secded_decoder.sv:30: u_translate.g_slice[1].u_slice.u_data_decoder_1.syndrome[5] inverted in 'syndrome == 6'(p)', ..."
   110,control,survived,,"rtl/pickaxe_walk_cache.sv:64: 'syndrome_of[j] ^ codeword[p]' inverted in 'syndrome_of[j] ^ codeword[p]', ..."

The first moves one position's correction in the data decoder of way 3, and
the second changes the syndrome that the walk cache uses on its data word.
Both act only on a data word with an odd number of inverted bits. The design
specification held that only a bench reaching into the design could make one.
The array models, though, stand on the bench's side of the macro boundary,
and a model may read a plusarg, a file or a variable of a bench package,
none of which names a path into the design.

Fix
---

Each array model reads a plusarg, ``+fakeram_256x64_upset=WORD`` or
``+fakeram7_128x64_upset=WORD`` (hex). A read of a stored word equal to WORD
returns it with bit 0 inverted at that array's first such read, bit 1 at the
next, and so on round all 64 bits. The choice is made by content, so neither
the bench nor the model names an instance, and without the plusarg a model
reads as before. Yosys reads the models in the hand-off views' read-back
check and knows no ``$value$plusargs``, so the plusarg is read under
```ifndef SYNTHESIS``. The first version read it unguarded, and the check's
Yosys step, ``bash scripts/check_views.sh DIR netlist`` on release 1.1's
views with the new models, failed with::

   fakeram_256x64_model.sv:22: ERROR: Can't resolve function name `\$value$plusargs'.

With the guard the same check passed::

   netlist: read by Yosys with the cells' Liberty, the arrays' models and the sensor's stub, 16 fakeram_256x64, 2 fakeram7_128x64, 1 td_sensor
   netlist: read by Verilator with the arrays' and the sensor's behavioural models

The directed case ``corrected_data`` follows the errors run's stream and
``join_marks``. It installs one page with frame ``B7_1C4E_96D3`` and
attributes ``5A`` into way w of set C0 + 2w + parity(w), after w filler
pages, so that eight ways hold one data codeword. It then walks 65 pages of
one region, the first filling the region's walk-cache entry. The errors run
now carries the two codewords, which the bench computes from the interface
specification's formats and code and compares with its plusargs::

   +test=errors +fakeram_256x64_upset=0b575b8f13a4da29 +fakeram7_128x64_upset=00244e1e9401012c

Each way takes 64 hits, and 64 more walks read the walk-cache entry, so every
position of both words is corrected once. The checks are these.

.. list-table::
   :header-rows: 1

   * - after
     - checked
   * - every hit
     - done in cycle 6 with the target frame, attributes and lanes
   * - every walk-cache hit
     - done with the page's frame, and two L2 fetches
   * - the first read of a way
     - ERROR_LOG ``0x8100_0000`` with the way and set, ERROR_ADDRESS, CORRECTED_COUNT 1
   * - the 64th read of a way
     - ERROR_LOG with overflow, CORRECTED_COUNT 64
   * - the first walk-cache hit
     - ERROR_LOG ``0x8C00_0000`` with the walk slot of its fetches and the index, ERROR_ADDRESS, CORRECTED_COUNT 1
   * - the 64th walk-cache hit
     - ERROR_LOG with overflow, CORRECTED_COUNT 64
   * - the case
     - UNCORRECTABLE_COUNT, PARITY_COUNT, L2_ERROR_COUNT and MISMATCH_COUNT zero

Runs
----

``make function SIGNOFF_CORES=6`` ran ``signoff run signoff/pickaxe_mmu.toml
-j 6 --only lock,design,bench,coverage,mutants --out build/signoff/function``
and ended with exit status 0 after 90 s::

   PASS  bench        16 of 16 items passed, 33 s
   PASS  coverage     3 of 3 items passed, 36 s
   PASS  mutants      2 of 2 items passed, 87 s

Line coverage stayed at 100 % and branch coverage at 99.75 %.

``mutants/mutants.csv`` in that folder holds both former survivors as
caught by the errors run::

   2,all,caught,"test=errors,fakeram_256x64_upset=0b575b8f13a4da29,fakeram7_128x64_upset=00244e1e9401012c","rtl/pickaxe_secded_decoder.sv:30: ..."
   110,control,caught,"test=errors,fakeram_256x64_upset=0b575b8f13a4da29,fakeram7_128x64_upset=00244e1e9401012c","rtl/pickaxe_walk_cache.sv:64: ..."

Their runs failed at these lines. The first is a hit on way 3, in set C6.
The second is the 50th walk-cache hit, which met position 49. The mutant's
syndrome named position 53, the index parity bit, so the lookup failed its
index parity check and the walk fetched from the directory::

   BENCH FAIL dtlb id 3 va 00000003001c65a4 asid 1e9 status 2, model says 0 (command 465) (test errors, cycle 29081, time 32310000)
   BENCH FAIL itlb va 00000003402320c8 took 6 L2 requests, model says 2 to 2 (command 465) (test errors, cycle 33056, time 36726000)

A count of matching reads, added to the models for one run and not
committed, found 64 in each of the eight TLB data arrays and in the
walk-cache data array, so each position was met once.

Release 1.1's synthesized and final netlists were copied from its build into
``build/pickaxe_mmu``, and ``signoff run signoff/pickaxe_mmu.toml -j 6 --only
gatesim --out build/signoff/gatesim`` passed every run on both netlists from
three random starts and from all ones in 93 s::

   PASS  gatesim      24 of 24 items passed, 91 s

``bash scripts/check_reset_states.sh``, which compiles the models in Icarus
without the bench and without a plusarg, ended ``RESET STATES PASS``.

Three deliberate faults, not committed, showed that the case fails. With the
first expected log class set to 2, the run stopped at the check of
``tb/pickaxe_tb.sv`` line 989::

   BENCH FAIL log after the first corrected hit on way 0: offset 020 reads 810000c0, the specification gives 820000c0

With both models' upsets disabled the log read ``00000000`` at the same
line, and with only the walk-cache model's disabled the run failed at line
1034::

   BENCH FAIL log after the first corrected walk-cache hit: offset 020 reads 00000000, the specification gives 8c00003b

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1, ``make signoff`` at ``3bb086c``
     - this change
   * - mutants caught, all modules
     - 29 of 30
     - 30 of 30
   * - mutants caught, control logic
     - 19 of 20
     - 20 of 20
   * - errors run on the RTL, simulated time
     - 29 us
     - 38 us
   * - errors run on the RTL, wall time
     - 0.13 s
     - 0.20 s
   * - twelve runs on the RTL, wall time
     - 1.46 s
     - 1.20 s
   * - errors run on the final netlist, wall time of four starts
     - 4.8 to 5.8 s
     - 5.1 to 5.7 s

The wall times are single runs on a shared machine, the release's under its
whole sign-off run, and differ by more than the case adds. The simulated
time is the firmer measure.

Not checked
-----------

The interface specification calls every array word a codeword but does not
say that bit i of the word is codeword bit i. The case takes it so, and would
fail with no correction counted otherwise.

Tag words still meet single-bit errors only at bit 3, through the
injections. A corrected data word is not met with its checker off or on a
hint page. The log's class and location are read after the first read of
each array only, and the other 63 positions are judged by the response and
the count. The gate-level runs used release 1.1's netlists, which this change
does not alter, and no whole sign-off run was made.
