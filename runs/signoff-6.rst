==============================================
Release run from an empty build folder, signoff-6
==============================================

``make signoff SIGNOFF_ARGS=--release`` on a fresh clone of ``9d7112a``, with
its build folder empty (a link to a new folder outside the checkout) and the
Makefile's eight threads, started at 03:24:33 and ended at 08:48:13 (5 h 24
min), with exit status 0. The flow files of ``9d7112a`` are signoff-5's
except that the power grid stage no longer runs ``check_power_grid`` (now
``make check_grid``) and that ``make signoff`` runs the own checks beside
``signoff run`` on three threads.

Stages
======

.. list-table:: stage end times (from the logs) and the result against signoff-5
   :header-rows: 1

   * - stage
     - ended
     - against signoff-5
   * - synthesis
     - 03:32:56
     - ``1_synth.v`` identical (SHA-256)
   * - floorplan, power grid, scan flops
     - 03:33:34
     - databases identical (the power grid database too, with the check taken out)
   * - global placement, scan stitching
     - 03:39:54
     - databases identical
   * - placement
     - 03:49:52
     - database identical
   * - clock trees
     - 04:12:22
     - databases identical (signoff-5's were made with four threads)
   * - global routing
     - 04:58:24
     - same figures; the database differs in bytes but holds the same instances, masters, positions, orientations, nets and guide counts
   * - detailed routing
     - 06:32:38
     - same violations in every iteration (40,035 to 0), 856,902 um
   * - ECO round
     - 06:50:16
     - nothing to repair, routing kept
   * - Vt recovery and leakage
     - 07:05:40
     - same swaps (28,538 LVT and 2,233 SLVT to RVT, 1,149 put back)
   * - final, GDS
     - 07:18:16
     - ``final.def`` and ``final.v`` identical, ``final.spef`` identical but for its date line
   * - views
     - 07:36:18
     - \-
   * - ``signoff run`` and own checks
     - 08:47:49
     - 103 figures equal but the RTL simulation time

.. code-block:: none

   global route after repair: setup at slow WNS 15.2 ps, TNS 0.0 ps, hold at fast WNS 14.0 ps
   routed, extracted: setup at slow WNS 42.0 ps, TNS 0.0 ps, hold at fast WNS 3.2 ps
   eco, extracted: setup at slow WNS 42.0 ps, TNS 0.0 ps, hold at fast WNS 3.2 ps
   after:  setup at slow WNS 10.0 ps, TNS 0.0 ps, hold at fast WNS 3.2 ps
   PASS  leakage: 1016.76 uW at TT, 114.46 uW of it in standard cells, recorded without a limit
   PASS  leakage: 956.34 uW at TT, 54.04 uW of it in standard cells, recorded without a limit

Sign-off
========

``signoff run signoff/cfr.toml -j 8 --release`` with ``signoff/pending``
empty, 71 minutes (routing the longest check, 4,285 s):

.. code-block:: none

   PASS  slack        42 of 42 items passed, 2244 s
   PASS  clocks       16 of 16 items passed, 2999 s
   PASS  routing      6 of 6 items passed, 4285 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS cfr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the run's main figures with the committed
``runs/signoff.csv`` (signoff-5b's) and found all 20 within its 2%. Of the
103 figures in the report, every one equals signoff-5b's except the RTL
simulation time (19.8 s against 12.5 s). The figures of the README, taken
from signoff-5, are therefore those of this run.

The own checks (``make own-checks views-check``) ran beside it and all passed
with signoff-5's results: the four-state simulation (1,489 ``clk_dsp`` and
351 ``pclk`` cycles), scan shift through the eight chains (23,803 flops), Vt
mix 96.73 / 2.65 / 0.62%, utilization 70.4%, clock insertion at SS 461.6 /
482.5 / 524.9 ps with 63.3 ps of skew, leakage 956.34 uW, the scan-enable
wiring, the stitching changes, and 138 view figures within 3 ps.

Not checked
===========

The run used ``--release`` and the Makefile's eight threads; ``make signoff``
without arguments runs the same checks, and was not run separately. The GDS
is not compared with signoff-5's byte for byte (it carries its write time),
only through ``signoff``'s DRC and LVS on it. ``make overlap-check`` is not
part of ``make signoff`` and still fails by design (R17, R18); its row in
``signoff/pending`` was added after this run, and names no check.
