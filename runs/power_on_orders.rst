Power-on in either order
========================

Release 1.2 lets either reset rise first after a power-on, as long as both
fall together and each stays low for three cycles of its own clock. This
record runs the bench and the four-state reset check that test the new
orders, first on the RTL of release 1.1 and then on the ECO's RTL and its
synthesized netlist. Both are the change's bench patch,
``eco/reset_order_bench.patch``, which ``make eco-bench`` applies with the
design patch to a copy of the sources, and ``make eco-tests-released``
applies alone, to run the tests on the released RTL and its synthesized
netlist. The bench patch was written from the interface specification
before the design patch existed. Sign-off runs used 4 to 8 threads.

Checks
------

Each bench run now powers the block on from a random state of its flops and
in the order that its plusargs name, as the verification plan in the design
specification describes. Five runs release ``rst_n`` first, at 3.6 to 20.4 ns,
before ``presetn``'s third ``pclk`` edge at 23.7 ns, and ``presetn`` at 1.5
or 2.4 us. Five release ``presetn`` first, and two keep the 1.1 order. After
the power-on the bench reads the configuration and the error records through
APB, walks and hits two pages at base 0 and reads the records again.

The four-state check runs twice, once in the 1.1 order and once with
``rst_n`` rising after 8 ``clk`` edges and ``presetn`` after 150 ``pclk``
edges. Besides the control outputs it now reads STATUS, both base registers,
CHECK_ENABLE, INJECT and ERROR_LOG and checks the first fetch address. With
``--netlist`` it runs on a synthesized netlist, and with ``--elaborated`` on
the RTL as Yosys elaborates it, each process written as multiplexers.

Release 1.1
-----------

``make eco-tests-released`` failed four of the twelve runs, all of them
with ``rst_n`` first. Each read a random directory base after the power-on
(run names shortened). The errors run also carries the data-word upsets of
the record "Single-bit errors in data words", merged after the first runs
of this record, and its seed still shows the hazard::

   FAIL  bench        12 of 16 items passed, 26 s
   fail run/test=miss,...,verilator+seed+7: BENCH FAIL after power-on core_first: offset 010 reads 5ffa0000, the specification gives 00000000
   fail run/test=hint,...,verilator+seed+24: BENCH FAIL after power-on core_first: offset 010 reads a2018000, the specification gives 00000000
   fail run/test=errors,...,verilator+seed+29: BENCH FAIL after power-on core_first: offset 010 reads e6520000, the specification gives 00000000
   fail run/test=purge,...,verilator+seed+46: BENCH FAIL after power-on core_first: offset 010 reads 31038000, the specification gives 00000000

With ``+failures=40`` the run of seed 7 went on to read DIR_BASE_HIGH
0x6D71 and CHECK_ENABLE 0x49A, and its first walk fetched the directory
entry at ``00006d715ffa1e28``, which is base 0x6D71_5FFA_0000 plus ASID 0x3C5.
The core had loaded a snapshot that the APB side held before its reset, and
the refill after ``presetn`` copied it back.

Whether a start shows the hazard depends on the seed. The ``miss`` stream
was swept over Verilator random starts 1 to 100 at each of eight timelines,
five with ``rst_n`` first at 3.6 to 23.5 ns and ``presetn`` at 1.5 us, and
three with ``presetn`` first. The sweep ran the bench executables that sign-off
had built, on the sources of commit ``1a1863d``, from the 1.1 RTL with the
bench patch (``make eco-tests-released``) and from the ECO's patched copy
(``make eco-bench``). From the copy's folder under ``build/eco``, with
``bench`` naming the executable under ``build/signoff``, it was::

   for timeline in core_first,3.6,1500 core_first,9.3,1500 core_first,14.2,1500 \
       core_first,19.1,1500 core_first,23.5,1500 apb_first,400,31.2 apb_first,900,33.9 \
       apb_first,2000,47.5; do
     failed=
     for seed in $(seq 100); do
       $bench +test=miss +power_on=${timeline%%,*} +rise_ns=${timeline#*,} \
         +verilator+rand+reset+2 +verilator+seed+$seed | grep -qx 'BENCH PASS' || failed="$failed $seed"
     done
     echo "$timeline failed:$failed"
   done

On 1.1 it printed the following, 33 failures in 800 runs, all with
``rst_n`` first. Each failing run, repeated with its log kept, read a random
directory base after the power-on::

   core_first,3.6,1500 failed: 3 7 9 19 24 29 40 46 49 50 55 64 82 92 95 98
   core_first,9.3,1500 failed: 3 19 24 29 50 55 64 82 95 98
   core_first,14.2,1500 failed: 3 19 29 50 55 82 95
   core_first,19.1,1500 failed:
   core_first,23.5,1500 failed:
   apb_first,400,31.2 failed:
   apb_first,900,33.9 failed:
   apb_first,2000,47.5 failed:

The committed runs use seeds that fail on 1.1, except the run at 20.4 ns.
Every failure was in the reload. No run showed the core serving a register
access from the APB side's power-on state. The sweeps first made for this
record, over other seed counts and streams, were not kept as commands, and
this sweep replaces their figures.

The four-state check passed on the 1.1 RTL as written in both orders.
Icarus takes an unknown condition as false, so the unknown acknowledge left
the core waiting for the APB side. On the 1.1 netlist from ``make synth``
(17,346 um2) the 1.1 order passed and the new one failed::

   itlb_req_ready  51812 samples, 51812 unknown (first at clk cycle 1346, 1494.901 ns), 0 of 15 reset samples not 0  FAIL
   apb_pready      6051 samples, 5743 unknown (first at pclk cycle 157, 1563.750 ns), 0 of 299 reset samples not 0  FAIL
   ports did not open within 4000 clk cycles  FAIL
   RESET STATES FAIL in power-on core_first

Sign-off's gatesim on the same netlist failed the same four runs from its
all-ones start, each reading DIR_BASE_LOW 0xFFFF8000, and passed the other
eight from all four starts.

The RTL as elaborated
---------------------

To make the four-state check see the hazard in the RTL itself, the bench
patch gained ``--elaborated``. Yosys reads the RTL as synthesis does
(``read_slang`` with ``SYNTHESIS`` defined, the arrays and the clock-gate
cell as black boxes), and ``proc`` and ``pmuxtree`` write every process as
two-input multiplexers, which ``write_verilog`` gives as ``?:``. Icarus
merges the two inputs of a ``?:`` whose select is unknown, so an unknown
acknowledge no longer reads as false. No optimization runs, and Yosys's own
model of its bitwise multiplexer (``simlib.v``) compiles with the result.

``make eco-tests-released`` with this mode, on the 1.1 RTL, passed the 1.1
order and failed the new one, as the synthesized netlist does::

   itlb_req_ready  51812 samples, 51812 unknown (first at clk cycle 1346, 1494.901 ns), 0 of 15 reset samples not 0  FAIL
   apb_pready      6051 samples, 5743 unknown (first at pclk cycle 157, 1563.750 ns), 0 of 299 reset samples not 0  FAIL
   apb_pslverr     6051 samples, 4061 unknown (first at pclk cycle 998, 9973.750 ns)  FAIL
   ports did not open within 4000 clk cycles  FAIL
   RESET STATES FAIL in power-on core_first

The same run repeated the bench's four failures and the netlist's, and the
RTL as written passed both orders again. On the ECO's patched RTL
``make eco-reset-states``, which CI now runs, passed both orders as written
and as elaborated, and ``eco/reset_states.sh`` passed all four forms, the
synthesized and final netlists included, with the ECO's netlists from the
development run.

The ECO
-------

Before the patches were assembled, the ECO's RTL was copied to
``build/eco_rtl/rtl`` and read through a design file under
``build/eco_check``. All twelve runs passed, and every run also passed from
the all-ones start and from three more seeds. The four-state check passed in
both orders on the RTL and on the netlist that ``make synth
FLOW_VARIANT=eco_slots6`` built from those files (17,326 um2), and gatesim
passed all twelve runs on that netlist from seeds 1 to 3 and from all ones.
With the patches as committed, ``make eco-bench`` passed all twelve runs
(16 of 16 items), and the sweep above found no failure in its 800 runs on
the ECO's copy. The ECO's own sign-off run and ``make signoff`` repeat
the bench, gatesim and the four-state check on the final netlist, as the
record "Power-on reset order as an ECO" shows.

.. list-table::
   :header-rows: 1

   * - check
     - release 1.1
     - ECO
   * - bench, RTL
     - 8 of 12 runs pass
     - 12 of 12
   * - power-on sweep, ``miss`` over 100 seeds at eight timelines
     - 767 of 800 runs pass
     - 800 of 800
   * - four-state check, RTL as written
     - passes in both orders
     - passes in both orders
   * - four-state check, RTL as elaborated
     - fails with ``rst_n`` first
     - passes in both orders
   * - four-state check, synthesized netlist
     - fails with ``rst_n`` first
     - passes in both orders
   * - gatesim, synthesized netlist
     - 4 runs fail from all ones
     - 12 of 12 from every start

The twelve runs took 1.16 s of processor time on 1.1 and 1.26 s on the ECO.
Sign-off's bench group took 24 to 26 s with the build.

What went unchecked
-------------------

The RTL as written cannot show this hazard to the four-state check, and
only the elaborated form and the netlists do. The elaborated form is
Yosys's reading of the RTL, so a fault in that reading would be shared with
synthesis. The register-access part of the hazard never showed on 1.1, so no
run proves that the bench catches it. The named seeds pick start states of
this build of the 1.1 RTL, and the same seed gives another state on other
RTL or on a netlist, where gatesim adds seeds of its own. The sweep covers
only the ``miss`` stream, and it is run by hand, not by ``make`` or CI. The
other streams run with the new orders only at their committed seeds.
