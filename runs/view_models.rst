Timing views against the flat block
===================================

Release 1.0 handed over one Liberty model a corner, written by OpenSTA's
``write_timing_model``. Its clock-to-output tables held the latest arrival
at each output, which OpenSTA also reads for hold, and none of its arcs held
the block's derates. Release 1.1 writes each corner's model as an early and a
late library from ``flow/views_timing.tcl``, which times the flat block with
its extracted parasitics and derates at every index of the tables, and
``make views`` now times every signal port through the models and through
the final netlist with its SPEF (``scripts/check_views_compare.tcl``).

All runs below are on the released database, whose ``6_final.odb`` has the
checksum of the record "Release 1.0". The comparison uses the ``func`` and
``shift`` constraints as written in the views, with the port delays given as
numbers from the flat block's reference pins, at SS and FF.

Release 1.0 models
------------------

``bash scripts/check_views.sh`` with the ``compare`` check on the views that
``make views`` built for release 1.0 failed at both corners in both modes,
1,391 checks in ``func`` and 1,393 in ``shift``. Every interface was
optimistic, setup from the missing derates and hold at the outputs from the
latest arrival, and the reset inputs had no hold arc::

   compare SS func: itlb_   hold  model minus flat from  +19.96 (itlb_req_valid) to  +54.05 ps (itlb_req_ready)
   compare SS func: scan    hold  model minus flat from   +0.00 (scan_en) to  +54.78 ps (scan_out[3])
   FAIL: rst_n hold: INF ps through the model, 121.024567 ps flat
   compare SS func: 1391 checks outside +1.0 and -10.0 ps
   views: FAILED: compare

Trials on the way
-----------------

The first generator put the earliest and the latest clock-to-output arc in one
library. OpenSTA keeps only the first arc of a type between two pins. With the
early arc first, setup at ``scan_out[3]`` at SS was 68.34 ps better through
the model than flat, and with the late arc first its hold was 68.29 ps better.
The models became two libraries, read with ``read_liberty -min`` and ``-max``.

OpenSTA reduces a net's parasitics with the load that its pins have at the
first delay calculation and keeps that reduction. In one session
``dtlb_rsp_ra[4]`` arrived at 467.62 ps for every ``set_load`` from 1.44 to
11.52 fF. Read again after each load, the parasitics gave 455.69 ps at
1.44 fF and 488.72 ps at 11.52 fF. The generator reads them again after each
load of the table.

The input pins' capacitance took three trials. With the whole net's
capacitance in both libraries, hold at the inputs was up to 4.78 ps better
than flat at SS (``apb_pwdata[19]``) and 4.97 ps at FF, because a lumped load
delays the driver more than the net with its resistance does, and hold at the
outputs was 2.0 to 2.4 ps better, from the clock pin's larger capacitance.
With the near capacitance of the net's pi model in the early library, hold at
the inputs was up to 45.96 ps worse at SS (``apb_paddr[0]``). With the load
that matches the kit's strongest buffer, ``BUFx24_ASAP7_75t_R``, hold under
the constraints' ``BUFx2_ASAP7_75t_R`` was up to 15.94 ps worse at SS, and 29
checks failed the 10 ps bound. The release takes the load that matches the
constraints' own driving cell at each input, and the smaller whole
capacitance at the clock pins. A trial with ``BUFx12f_ASAP7_75t_R`` in place
of the constraints' driver, at SS in ``func``, found hold at the inputs up to
2.59 ps better through the model (``hint_req_asid[11]``), 34 checks outside
the bounds.

Release 1.1 models
------------------

``make views`` on the database of a clean build of commit ``a07fc48``, whose
``6_final.odb`` equals release 1.0's, built every view and passed every
read-back check::

   compare SS func: port delays as numbers give the written slacks within 0.001 ps
   compare SS func: apb_    setup model minus flat from   -5.28 (apb_paddr[5]) to   +0.32 ps (apb_paddr[11])
   compare SS func: apb_    hold  model minus flat from   -2.12 (apb_paddr[1]) to   +0.32 ps (apb_prdata[9])
   compare FF func: pm_     hold  model minus flat from   +0.48 (pm_temp[3]) to   +0.56 ps (pm_droop[4])
   compare FF shift: every port within +1.0 and -10.0 ps of the flat block
   views: every read-back check passed (gds abstract model netlist parasitics compare)

The table gives, for each interface and corner in ``func``, the largest
difference of model minus flat slack with its sign, the most optimistic for
release 1.0 and the range for release 1.1, in ps. ``shift`` gives the same
figures for every interface but scan, where ``scan_en`` carries a budget of
its own; there release 1.1 ranges from -0.75 to +0.24 ps at SS and from
-0.90 to +0.53 ps at FF.

.. list-table::
   :header-rows: 1

   * - interface
     - corner
     - 1.0 setup
     - 1.0 hold
     - 1.1 setup
     - 1.1 hold
   * - ``itlb_``
     - SS
     - +41.83
     - +54.05
     - -3.96 to -0.04
     - -1.42 to -0.03
   * - ``itlb_``
     - FF
     - +23.53
     - +30.72
     - -3.87 to +0.01
     - -0.84 to +0.07
   * - ``dtlb_``
     - SS
     - +38.97
     - +64.82
     - -1.78 to -0.01
     - -0.20 to -0.00
   * - ``dtlb_``
     - FF
     - +23.23
     - +37.65
     - -1.69 to +0.00
     - -0.16 to +0.13
   * - ``hint_``
     - SS
     - +41.63
     - +65.63
     - -3.82 to -0.06
     - -0.65 to -0.03
   * - ``hint_``
     - FF
     - +20.21
     - +36.18
     - -4.30 to -0.01
     - -0.53 to +0.09
   * - ``l2_``
     - SS
     - +38.89
     - +56.67
     - -2.79 to -0.04
     - -0.16 to -0.02
   * - ``l2_``
     - FF
     - +19.06
     - +32.47
     - -2.58 to -0.01
     - -0.16 to +0.07
   * - ``apb_``
     - SS
     - +32.37
     - +36.10
     - -5.28 to +0.32
     - -2.12 to +0.32
   * - ``apb_``
     - FF
     - +16.82
     - +19.80
     - -4.92 to +0.51
     - -1.52 to +0.53
   * - ``pm_``
     - SS
     - +17.93
     - +28.11
     - -0.42 to -0.34
     - +0.17 to +0.25
   * - ``pm_``
     - FF
     - +8.08
     - +17.13
     - -0.75 to -0.61
     - +0.48 to +0.56
   * - scan
     - SS
     - +27.57
     - +54.78
     - -0.39 to +0.14
     - -0.40 to +0.24
   * - scan
     - FF
     - +15.87
     - +31.80
     - -0.66 to +0.45
     - -0.66 to +0.53
   * - resets
     - SS
     - +6.98
     - no hold arc
     - -0.11 to -0.09
     - -0.40 to -0.09
   * - resets
     - FF
     - +2.70
     - no hold arc
     - -0.06 to -0.06
     - -0.66 to -0.13

The port-by-port figures are in ``build/views_compare`` of each run. The
setup of the data inputs reads up to 5.3 ps worse through the late library,
whose lumped pin capacitance delays the driver more than the net does.

What stays unchecked
--------------------

The comparison reads the written constraints less the four exceptions that
end at the reset synchronizers' pins inside the block, which a model has no
pin for, and gives the reset inputs a budget of 0 ps at their clock's mean
arrival. Under that budget ``presetn`` has -13.86 ps of hold on the flat block
at SS, against ``pclk``'s synchronizer, on both sides alike. The block's own
constraints exempt that path from hold, so it is no miss of the block, and
no other run times it.

The comparison runs at SS and FF only. The TT models are written and read
back by the other checks. Drivers other than the constraints' own were timed
only in the two trials above, at SS in ``func``.
