=====================================================
Closure flow from the floorplan, signoff-2
=====================================================

The flow of commit ``e20745e`` (no fence), from the floorplan through
detailed routing in one build folder with eight threads, then ``make signoff
SIGNOFF_ARGS=--record`` on the same folder with the ECO stage of ``d15ff15``.
Synthesis is signoff-1's, whose inputs hash equal.

Placement and clock trees (placement-7, cts-3)
==============================================

.. list-table:: placement estimates, SS setup and FF hold
   :header-rows: 1

   * - figure
     - placement-7
     - cts-3
   * - setup WNS before ``repair_timing``
     - -459.6 ps (1,741 endpoints)
     - -119.4 ps (1,115 endpoints)
   * - setup WNS / TNS after repair
     - -37.0 / -39.2 ps
     - -3.0 / -4.2 ps
   * - hold WNS at FF
     - +10.1 ps
     - +14.1 ps
   * - cells, utilization
     - 166,059, 64.9%
     - \-
   * - Vt mix RVT / LVT / SLVT
     - 82.3 / 17.0 / 0.7%
     - \-

Placement-7 left five endpoints, on the rotation unit's direction bits,
whose broadcast to the lanes runs through seven buffers (about 470 ps). The
tree repair met them.

The register tree has 1,767 leaf buffers at a path depth of 8 to 9. The
``clk_dsp`` latency at SS runs from 433.8 to 571.1 ps (137.3 ps skew), and
the mean arrival, after the constraints are read again, is 491.3 ps at SS and
296.0 ps at FF (signoff-1: 444.9 ps). The gated registers sit +21.4 ps late
at SS after 57 delay buffers ahead of the clock gates, and the port
registers are at most 27.4 ps from the mean (limit 30 ps). The builder's
latency balancing put a chain of delay buffers (``delaybuf_*_clk_dsp``) ahead
of the register tree's root, which signoff-1's sign-off report shows as four
BUFx24 of about 25 ps each.

Global route (route-3)
======================

No overflow after two congestion rounds (27.1% of the derated resources).

.. list-table:: global-route estimates, SS setup and FF hold
   :header-rows: 1

   * - step
     - setup WNS
     - setup TNS
     - hold WNS
   * - first global route
     - -72.4 ps
     - -10,185 ps
     - -16.1 ps
   * - after repair, incremental routes
     - +0.0 ps
     - 0
     - +15.0 ps
   * - fresh global route
     - -48.1 ps
     - -290 ps
     - +5.7 ps
   * - after the second repair
     - -5.9 ps
     - -5.9 ps
     - +13.1 ps

The two repairs reported 41 buffers for slew, 76 for setup with 422 cells
resized (386 of them Vt swaps), and 816 and 261 hold buffers. The one miss left is the
reset input's bound to the test-mode bypass gate (``rst_dsp_n`` to
``_0920_/B``), whose budget counts from the mean clock arrival.

Detailed route and extraction
=============================

Detailed routing converged to no violation in six passes (39,754, 7,043,
5,318, 218, 9, 0) in 42.6 minutes after 10.5 minutes of pin access, with a
peak of 24.5 GB.

.. list-table:: extracted, SS setup and FF hold
   :header-rows: 1

   * - figure
     - signoff-1
     - route-3
   * - setup WNS
     - -151.5 ps
     - -30.0 ps
   * - setup TNS
     - -21,177 ps
     - -89.7 ps
   * - failing endpoints
     - 786
     - 7
   * - hold WNS at FF
     - +1.9 ps
     - +4.8 ps

The seven misses are the solver's working-set selects (``pick_k[4]``,
``pick_k[1]``, ``pick_i[7]``) into the rotation unit's input registers. The
worst path:

::

     21   57.16   40.99   47.49  770.00 v u_solver/gain6352/Y (BUFx24_ASAP7_75t_L)
     26   55.99   18.34   39.46  990.53 v u_solver/wire39404/Y (BUFx16f_ASAP7_75t_R)
      1    1.31   31.77  208.73 1199.26 v u_solver/_35097_/Y (AO22x1_ASAP7_75t_R)
      1   13.74  164.95  141.47 1379.69 v u_solver/_35114_/Y (OR5x1_ASAP7_75t_R)
                 165.97    8.01 1387.70 v u_solver/rotation_unit/vector_x[0][4]$_DFF_P_/D

It launches at 526.7 ps of clock and captures at 453.5 ps, 73 ps against it,
and spends about 250 ps in the select's gain buffers and 210 ps on the last
wire of a 26-load select net. The synthesis buffer chains of signoff-1 are
gone, but the structure (one select register per row and set, fanning out
to every bit of the read multiplexer, far from the rotation unit) is not:
that is the RTL change that the next step of closure needs.

ECO
===

A first ECO on route-3 with the stage of ``b90c9b5`` (hold margin 15 ps)
reached +0.8 ps setup and +15.0 ps hold on estimates with 5 Vt swaps, 52
slew buffers and the hold buffers, but placed 745 cells and changed 1,485
nets, each to be routed again. It was stopped before routing, and the stage
was rerun with smaller margins (``d15ff15``).

A second ECO (eco-2, stage of ``d15ff15``) stopped after 12.5 minutes of pin
access with DRT-1231 on ``u_solver/rotation_unit/lane_u[2][118]``'s scan
enable, a pin whose net it had not touched. The stage of ``e462068`` and
``7a3748f`` then destroys the wires of the stopped pin's instance and routes
again, at most three times, and runs the electrical repair before the Vt
swaps, since a Vt swap as the session's first change crashed in the global
router's callback. Its run on route-3 (eco-3) made 4 slew buffers and 6 Vt
swaps and no hold buffer, placed 4 cells and changed 8 nets, and estimated
+2.2 ps of setup and +4.8 ps of hold; the machine stopped during its
detailed routing, so nothing of it was timed after extraction. The build
folder was lost with the machine, and the next run (signoff-3) starts from
an empty one.
