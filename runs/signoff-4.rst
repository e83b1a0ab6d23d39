=========================================
Release run on the select copies, signoff-4
=========================================

``make signoff SIGNOFF_ARGS=--record`` from an empty build folder with 8
threads, started on ``77ddea0`` (the row-select copies of select-1 on the
main line). The ECO stage's routing change (``123b7ef``, ``c0a83a6``) and the
two own checks (``acfc5c3``) were committed while the run was in its early
stages, before the stages that read them began, so every stage's inputs hash
equal to the committed files of ``c0a83a6``.

Synthesis through global routing
================================

Synthesis, placement, clock trees and global routing repeated select-1's
figures exactly (``runs/select-1.rst``): 145,518 cells after synthesis,
placement -1.1 / -2.6 ps after repair with hold +10.0 ps, clock trees
-0.1 / -0.1 ps with hold +14.1 ps, no overflow, and after the second repair
on the global route -1.1 / -1.5 ps with hold +15.0 ps. The clock trees added
10,200 hold buffers, and ``clk_dsp`` latency at SS after the tree ran from
417.6 to 539.8 ps.

Detailed routing and extraction
===============================

Detailed routing ended with 0 violations after six passes, 98 minutes beside
other runs. Extracted, setup at SS is -44.2 ps with a TNS of -1,362.7 ps,
worse than signoff-3's -30.0 / -89.7 ps, and hold at FF is +6.5 ps. The gap
between the last global-route figure and the extraction grew from 24.1 ps
(signoff-3) to 43.1 ps. The ten worst paths all start at the solver's frame
counter and end at right-hand sides of the working sets:

::

  Startpoint: u_solver/phase[4]$_SDFF_PP0_
  Endpoint: u_solver/g_set[0].g_row[0].rhs_q[31]$_DFFE_PP_        -44.16 (VIOLATED)

  Fanout     Cap    Slew   Delay    Time   Description
                        477.71  477.71   clock network delay (propagated)
     17   57.02   36.84   36.18  781.01 v u_solver/gain1491/Y (BUFx24_ASAP7_75t_SL)
     13   28.82   27.97   35.50  871.97 v u_solver/gain1194/Y (BUFx24_ASAP7_75t_L)
     21   56.44   25.80   54.12  926.09 v u_solver/gain1193/Y (BUFx24_ASAP7_75t_L)
     39   66.83   28.07  121.19 1047.27 v u_solver/gain1192/Y (BUFx24_ASAP7_75t_L)
      1    0.70   27.42  275.34 1322.62 v u_solver/_49148_/Y (AO21x1_ASAP7_75t_R)
                        415.12 1356.12   clock network delay (propagated)

The frame start (``phase == 0``) and the waiting slots give ``start``, which
each row of each working set decodes into the select of its data
multiplexers. Four BUFx24 gain buffers carry it, the last wire to an
``AO21x1`` input takes about 240 ps, and the start point is clocked 62.6 ps
after the capture flop. The row selects have the same shape as the read
selects that select-1 copied: one decode drives every bit of a row.

ECO round
=========

The ECO stage repaired the routed database on its extracted parasitics:
2 buffers for slew on 4 nets, then 15 cells resized (14 of them Vt swaps), for
+0.8 ps of setup and +6.5 ps of hold on those parasitics with the changed
nets estimated. It placed 3 cells and changed 6 nets. As eco-5 set it up,
every signal net then lost its wires and was routed again along the stored
guides with the clock wires kept:

.. code-block:: none

   [INFO DRT-0199]   Number of violations = 0.
   nets routed again: 178249
   clock nets whose wires the router changed: 35 of 2958
   eco, extracted: setup at slow WNS -24.6 ps, TNS -375.4 ps, hold at fast WNS 6.4 ps

No DRT-1231 came up, so the fallback that routes the clock nets too did not
run. The stage took 1 h 54 min, most of it in detailed routing (0 violations
after six passes). It is the first ECO round on this block that routed to
the end.

A scratch session timed ``5_eco.odb`` with ``5_eco.spef`` at SS: 41
endpoints miss, all at right-hand sides of the working sets. 33 of them start
at the frame counter (29 at ``phase[4]``, 4 at ``phase[0]``) and 8 at
``back_run[17]``, the write-back stage that gives ``rotate_k`` and
``rotate_i``. Both reach the rows through their row selects.

The repair had aimed at +0.8 ps, and the new routing of every net reads
-24.6 ps after extraction. The whole block's wires moved, so the parasitics
that the repair used no longer hold. Setup improved by 19.6 ps over the
routed database, and TNS from -1,362.7 to -375.4 ps, but it is not met.

.. list-table:: func constraints, setup at SS and hold at FF, in ps
   :header-rows: 1

   * - step
     - signoff-3
     - signoff-4
   * - global route after the second repair (estimated)
     - -5.9 / -5.9, +13.1
     - -1.1 / -1.5, +15.0
   * - routed, extracted
     - -30.0 / -89.7, +4.8
     - -44.2 / -1,362.7, +6.5
   * - ECO repair (estimated)
     - +2.2, +4.8 (eco-4)
     - +0.8, +6.5
   * - ECO routed, extracted
     - not routed (DRT-1231)
     - -24.6 / -375.4, +6.4

Sign-off
========

``signoff run signoff/cfr.toml -j 8 --record`` on the final database gave
SIGNOFF OPEN: 25 checks pass, and the three open checks are the rows of
``signoff/pending``.

.. code-block:: none

   OPEN  electrical   7 of 13 items passed, 2016 s
   OPEN  slack        41 of 42 items passed, 2037 s
           fail setup/func/SS: -0.02456 ns (at least 0), u_solver/phase[4]$_SDFF_PP0_/QN to
           u_solver/g_set[3].g_row[0].rhs_q[31]$_DFFE_PP_/D; 41 of 47099 endpoints miss, by 0.3754 ns in all
   OPEN  rtl          5 of 6 items passed, 2207 s
           fail registers: 2317 of 19631 registers' next states differ from the RTL
   SIGNOFF OPEN cfr (not signed off): 25 passed; open: rtl, slack, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-3r
     - signoff-4
   * - setup at SS, ``func``
     - -30.0 ps, 7 endpoints
     - -24.6 ps, 41 endpoints, TNS -375.4 ps
   * - setup at SS, ``shift``
     - +225.7 ps
     - +261.6 ps
   * - hold at SS / TT / FF
     - +25.5 / +15.3 / +4.8 ps
     - +14.9 / +12.3 / +6.4 ps
   * - slew pins over 320 ps at SS / TT / FF
     - 50 / 41 / 61 (worst 380.1 ps)
     - 41 / 40 / 50 (worst 354.3 ps)
   * - clock latency, skew, port registers, clock slew at SS
     - \-
     - 438.2 ps, 65.5 ps, 25.6 ps, 48.8 ps
   * - placed cells, utilization
     - 182,418, 69.6%
     - 182,964, 69.8%
   * - power (bench workload, TT), leakage
     - 84.4 mW, 1.02 mW
     - 84.0 mW, 1.02 mW
   * - IR drop
     - 2.08%
     - 2.08%
   * - routed wire length
     - 893,800 um
     - 892,693 um

The slew pins lie on BUFx24 gain nets of 42 to 55 loads behind AND2x4 row
decodes of the solver; one of them is fed through ``gain1491``, which is on the
worst setup path. The equivalence check, the bench on the final netlist
(gatesim, 24 of 24), LVS, DRC, IR, routing, power, clocks and the mutants pass.

Own checks
==========

``make own-checks`` started after the sign-off run. Beside it, its OpenROAD
scripts were run with the same commands on the final database (and, for the
stitch check, the databases before and after stitching). All pass:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``scripts/vt_mix.tcl``
     - RVT 81.02%, LVT 17.9%, SLVT 1.10% of 182,920 cells
   * - ``scripts/utilization.tcl``
     - 69.8% (25,617.6 um\ :sup:`2` of cells, 1,713.0 um\ :sup:`2` of macros), die 4.000 to 1
   * - ``scripts/clock_skew.tcl``
     - ``clk_dsp`` at SS 440.5 / 469.6 / 512.2 ps (min / mean / max) over 23,304 flops, skew 71.6 ps; at FF 232.8 / 248.5 / 273.4 ps; macro clock pins within the flops' range
   * - ``scripts/leakage.tcl``
     - 1,005.37 uW at TT, 103.07 uW of it in standard cells
   * - ``scripts/scan_enable.tcl``
     - 23,391 of 23,391 SE pins follow ``scan_en`` through 538 buffers
   * - ``scripts/scan_stitch_diff.tcl``
     - 23,391 scan inputs and 8 scan outputs rewired, nothing else

In ``make own-checks`` the four-state simulation passed (no X or Z on
``out_valid``, ``out_ant``, ``pready``, ``pslverr`` and ``scan_out`` in 1,489
``clk_dsp`` and 351 ``pclk`` cycles after reset). The scan-shift simulation
of the final netlist passed on all eight chains (seven ``clk_dsp`` chains of
3,328 or 3,329 flops and the ``pclk`` chain of 89, 23,391 flops in all).
