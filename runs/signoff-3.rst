==========================================
Release run of the closure flow, signoff-3
==========================================

``make signoff SIGNOFF_ARGS=--record`` from an empty build folder on a new
machine, with the flow of commit ``7a3748f`` and eight threads. The earlier
build folders were lost with the old machine.

Placement through detailed routing
==================================

Every stage up to the routed database repeated signoff-2 (placement-7,
cts-3, route-3) to the picosecond: placement -37.0 / -39.2 ps and +10.1 ps
of hold with 166,059 cells at 64.9%, clock trees -3.0 / -4.2 ps and +14.1 ps,
the global routes -72.4, -48.1 (fresh) and -5.9 ps, and detailed routing
with the same violation counts in each pass (39,754, 7,043, 5,318, 218, 9,
0). Detailed routing took 90.5 minutes this time against 42.6, with seven
more threads of other runs on the machine. After extraction the routed
database reads -30.0 ps of setup at SS (TNS -89.7 ps, 7 endpoints) and
+4.8 ps of hold at FF, as route-3 did.

ECO (eco-4)
===========

The ECO stage of ``7a3748f`` made the same repair as eco-3: four buffers on
long solver wires for slew (``wire40586`` to ``wire40589``, BUFx24 and
BUFx16f) and six Vt swaps to SLVT (three ``OR5x1``, one ``AO22x1``, two
gain buffers), with no hold buffer. It estimated +2.2 ps of setup and
+4.8 ps of hold, placed 4 cells and changed 8 nets.

Detailed routing of those nets stopped in its first pass:

.. code-block:: none

   [ERROR DRT-1231] Pin u_solver/rotation_unit/lane_u\[2\]\[118\]$_DFF_P_/SE does not have access point
   routing again with the nets of u_solver/rotation_unit/lane_u\[2\]\[118\]$_DFF_P_
   [ERROR DRT-1231] Pin u_solver/g_set\[1\].g_row\[3\].gram_q\[55\]$_DFFE_PP_/SE does not have access point
   [ERROR DRT-1231] Pin u_solver/g_set\[5\].g_row\[2\].rhs_q\[37\]$_DFFE_PP_/SE does not have access point
   routing again with the nets of u_solver/g_set\[1\].g_row\[3\].gram_q\[55\]$_DFFE_PP_

The first pin is the one that stopped eco-2, 110 um from the nearest new
cell, so no new cell took its access. Once its nets were routed again the
router passed it and stopped on the scan enable pins of two other flops,
with 316 violations open. Every stopped pin is the ``SE`` pin of a scan flop,
and none is on a net that the repair changed. The likely cause, from these
lines and not proven: pin access in the ECO is computed with every kept wire
in place, the small ``SE`` pins of the densely placed scan flops then have no
free access point, and when a later pass rips up a neighbouring scan enable
net at a violation it cannot be routed again. Routing the nets of one
stopped instance at a time chases the next pin, so the stage's retry (three
times at most) is not a fix.

The third routing attempt stopped again on ``rhs_q[37]``, the second pin
of the line above, with 649 violations open. Across the attempts the open
violations grew (125, 316, 443, 649 at the last progress line before each
stop), so the stage was stopped by hand during its fourth and last attempt,
after 110 minutes, and ``make signoff`` did not reach the final database.

Three ECO attempts on this routed database have now failed to route
(eco-2, eco-3 when the machine stopped, eco-4), and eco-1 routed only with
detours that cost 240 ps. The next attempt should follow the tool notes for
this trap: destroy every signal wire, keep the global guides, and route the
whole block again (about 45 minutes here), or hold the untouched nets as
special nets in a scratch session from the DEF and route only the changed
ones.

Sign-off on the routed database (signoff-3r)
============================================

To measure every check on the best routed database, a copy of the build
folder took ``5_route.odb`` as its ECO result (``5_eco.odb``, with the hash
that the ECO stage's inputs give, so that make skips the stage), and ran
``make final gds views`` and ``signoff run`` on it with four threads, with a
scratch copy of ``signoff/cfr.toml`` whose three file paths point into that
folder. It is the route-3 database with fill: 182,418 cells, RVT 81.1%,
LVT 17.9%, SLVT 1.0%, 69.6% utilization, setup -30.0 ps and hold +4.8 ps
in the final stage's own timing.

.. list-table:: ``signoff run`` on signoff-3r, against signoff-1
   :header-rows: 1

   * - check
     - signoff-1
     - signoff-3r
   * - setup at SS, ``func``
     - -148.4 ps, 183 endpoints
     - -30.0 ps, 7 of 46,811 endpoints (TNS -0.090 ns)
   * - hold at TT and FF, both modes
     - -5.9 ps (TT), -19.5 ps (FF)
     - met
   * - slew over 320 ps, SS / TT / FF
     - 319 / 20 / 2 pins
     - 50 / 41 / 61 pins, worst 369.6 / 370.0 / 380.1 ps
   * - port buffers
     - 10 ports without a buffer
     - met
   * - clock slew at TT
     - 68.8 ps on 4 pins (limit 60)
     - met, every clock item
   * - RTL match of the final netlist
     - met
     - 2,317 of 19,487 registers' next states differ

.. code-block:: none

   FAIL  electrical   7 of 13 items passed, 2537 s
           fail slew/func/SS: 50 pins over; worst u_solver/_52766_/C 0.3696 ns (at most 0.32), u_solver/_52761_/C 0.3691 ns (at most 0.32)
           fail slew/func/FF: 61 pins over; worst u_solver/_52766_/C 0.3801 ns (at most 0.32), u_solver/_52761_/C 0.3795 ns (at most 0.32)
   FAIL  slack        41 of 42 items passed, 2564 s
           fail setup/func/SS: -0.030029 ns (at least 0), u_solver/pick_k[4]$_DFFE_PP_/QN to u_solver/rotation_unit/vector_x[0][15]$_DFF_P_/D; 7 of 46811 endpoints miss, by 0.08968 ns in all
   FAIL  rtl          5 of 6 items passed, 3029 s
           fail registers: 2317 of 19487 registers' next states differ from the RTL: u_sched.u_excess.rot_turn[3], u_sched.u_excess.rot_turn[5], u_sched.u_excess.rot_turn[7], u_sched.u_excess.rot_x[1][0], u_sched.u_excess.rot_z[7][1] and 2312 more
           note: 4434 registers of the RTL have no partner: u_solver.load_value[18], u_solver.load_value[17], ...
           note: 4278 registers of the final netlist have no partner: u_apb.req_wdata[20], u_apb.req_wdata[21], ...

Setup matches the flow's own extraction to the tenth of a picosecond. The
slew misses sit on the long select nets whose four ECO buffers did not get
routed. FF has the most pins over, which was not looked into. The scratch configuration carries
another design name, so the rows of ``signoff/pending`` did not apply and the
misses read FAIL rather than OPEN.

The RTL match is new: it passed on signoff-1's final netlist of the same
synthesis, and equivalence (synthesized netlist against the RTL) and the
bench on the final netlist from four starts (24 runs) passed in this run.
The unmatched registers include ones that synthesis merges (sign bits such
as ``weight_in_re[17]``), as before. ``signoff run --only rtl`` with the
scratch configuration's database set to earlier stages of the same build
passed on the database after the flop swap (``2_3_scan_swap.odb``, 6 of 6
items, 1,462 s) and after global placement (``3_1_global_place.odb``, 6 of 6,
1,460 s), so the removal of the synthesis buffers and the gain buffering
ahead of placement are not the cause. The same check fails, with the same 2,317
registers, on the database after placement (``3_place.odb``, 1,457 s) and
on the routed one (``5_route.odb``, 1,478 s). The cause therefore lies in
the chain stitching or in the placement stage, which since signoff-1 adds
port buffers, one buffer each on ``scan_en`` and ``test_mode`` whose loads
are found by pin name, and repairs with margins. The check holds only
``scan_en`` at 0, and the bench runs with ``test_mode`` low, so a load moved
between those two nets would show here and nowhere else. A scratch session
on ``3_place.odb`` traced both ports through their buffers: ``scan_en``
still reaches exactly its 23,304 ``SE`` pins and ``test_mode`` its four
pins, as in the stitched database, so that is not it. The cause was not
found in this session.

Every other check passed: lock, size, design, structure, bench (16 items),
equivalence, coverage, grid, crossings, LVS, parasitics, corners,
placement, macros, gatesim (24 runs on the final netlist), the constraint
checks, clocks (16 items), power (84.4 mW), DRC, IR drop, routing and
mutants (the three known survivors), with antenna, frozen, rebuilt, levels
and faults not applicable. The run took 97 minutes with four jobs beside
other work, and ended:

.. code-block:: none

   SIGNOFF FAIL scratch-s5a (not signed off): 25 passed; failed: rtl, slack, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

The record check fails only because ``runs/signoff.csv`` has no row for the
scratch configuration's name; ``runs/signoff.csv`` was not renewed, since no
``make signoff`` reached its sign-off step.

Own checks
==========

``make own-checks`` on the same folder ran after the sign-off run. The
four-state simulation passed (no X or Z on the control outputs in 1,489
``clk_dsp`` and 351 ``pclk`` cycles after reset). The scan shift simulation
of the final netlist was still running when the session ended, and the Vt
mix, utilization, clock insertion and leakage scripts had not started, so
none of them counts for signoff-3r. The Vt mix and utilization above come
from the final stage's own log.
