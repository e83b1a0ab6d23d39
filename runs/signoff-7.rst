=====================================================
Release 1.0 repeated on the replaced machine, signoff-7
=====================================================

The machine was replaced after signoff-6, and the build folders went with
it. ``make signoff SIGNOFF_ARGS=--release`` ran on a fresh clone of
``a3e5163``, whose flow, constraints, RTL and bench are release 1.0's
(``62c4f7a``, tag ``v1.0``; later commits change records only), with an
empty build folder, an empty HOME and the Makefile's eight threads. It
started at 14:32:53 and ended at 17:11:20 (2 h 38 min), with exit status
0. ``signoff/pending`` held the project's own ``overlap-check`` row,
which signoff-6 did not have.

Stages
======

The former machine's databases are gone, so the stages are compared with
signoff-6 by their printed figures, not byte for byte.

.. list-table:: stage end times and the result against signoff-6
   :header-rows: 1

   * - stage
     - ended
     - against signoff-6
   * - synthesis
     - 14:36:33
     - \-
   * - floorplan, power grid, scan flops
     - 14:36:53
     - \-
   * - global placement, scan stitching
     - 14:39:36
     - \-
   * - placement
     - 14:43:43
     - \-
   * - clock trees
     - 14:52:47
     - \-
   * - global routing
     - 15:14:40
     - same figures
   * - detailed routing
     - 15:56:23
     - same violations in every iteration (40,035 to 0), 856,902 um
   * - ECO round
     - 16:03:07
     - nothing to repair, routing kept
   * - Vt recovery and leakage
     - 16:12:28
     - same swaps (28,538 LVT and 2,233 SLVT to RVT, 1,149 put back)
   * - final, GDS
     - 16:20:48
     - same figures
   * - views
     - 16:30:34
     - \-
   * - ``signoff run`` and own checks
     - 17:11:20
     - every figure of ``runs/signoff.csv`` equal, to its rounding

.. code-block:: none

   global route after repair: setup at slow WNS 15.2 ps, TNS 0.0 ps, hold at fast WNS 14.0 ps
   routed, extracted: setup at slow WNS 42.0 ps, TNS 0.0 ps, hold at fast WNS 3.2 ps
   eco, extracted: setup at slow WNS 42.0 ps, TNS 0.0 ps, hold at fast WNS 3.2 ps
   after: setup at slow WNS 10.0 ps, TNS 0.0 ps, hold at fast WNS 3.2 ps
   Vt mix after, 182702 cells: RVT 176725 (96.7%), LVT 4847 (2.7%), SLVT 1130 (0.6%)
   PASS  leakage: 1016.76 uW at TT, 114.46 uW of it in standard cells, recorded without a limit
   PASS  leakage: 956.34 uW at TT, 54.04 uW of it in standard cells, recorded without a limit

The whole flow to the views took 1 h 58 min, against 4 h 12 min on the
former machine.

Sign-off
========

``signoff run signoff/cfr.toml -j 8 --release``, 39 minutes (routing the
longest check, 2,423 s), with the ``overlap-check`` row in
``signoff/pending``, which it accepted as the project's own:

.. code-block:: none

   PASS  routing      6 of 6 items passed, 2423 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS cfr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The report holds 103 figures, and the 18 of ``runs/signoff.csv`` are equal
to it to the file's rounding. The mutant check names the same five
survivors as signoff-6. The own checks ran beside it and all passed with
signoff-6's results: Vt mix 96.73 / 0.62% RVT and SLVT share, utilization
70.4%, clock insertion at SS 461.6 / 482.5 / 524.9 ps with 63.3 ps of skew,
leakage 956.34 uW, 23,803 scan flops on ``scan_en``, no change made by
stitching beyond the chains, and 138 view figures within 3 ps.

Not checked
===========

The 103 figures were not compared one by one with signoff-6's, whose report
was lost with the former machine; only the record file's 18 and the printed
stage figures above were. The GDS and the views were not compared with the
former ones.
