=============================================
Row select copies in the solver, select-1
=============================================

The worst setup paths of every run up to route-3 (signoff-2) start at the
solver's row selects ``pick_k``, ``pick_i`` and ``pick_y`` and end at the
rotation unit's input registers. After extraction, route-3 missed by
-30.0 ps on 7 such endpoints. One select register per working set and row
drove every bit of its row in the read multiplexers, up to 120 AND-OR
inputs for row k, and repair built about 250 ps of gain buffers behind it.
The AND-OR cells then drove a last wire of about 210 ps to the lane
registers, with 73 ps of clock skew against the path.

Change
======

The change (``select-1.patch``, against ``7a3748f``; on the main line as ``77ddea0``) gives row k and row i one select register for each word
of the rotation unit's inputs that the multiplexers take from that row
(``x``, the matrix columns right of the row, the two right-hand sides for
row k, and the columns and right-hand sides for row i). Every copy drives the
20 bits of one word. ``pick_y`` already had one register per row and column
and is unchanged. The copies are loaded on the same edge as the single
registers were, so no latency of the specification changes. The registers
are listed in the microarchitecture manual (Solver).

Yosys merges registers with equal inputs, so the copies carry a keep
attribute, and only those that a multiplexer reads are built. The
synthesized netlist holds 90 ``pick_k``, 90 ``pick_i`` and 36 ``pick_y``
registers, as the RTL intends. The RTL was frozen at ``c32c49f``, and this
change is the first one to ``rtl/`` since then.

The flow of ``7a3748f`` ran from synthesis through global routing in a
build folder of its own with four threads.

Function checks
===============

On the RTL with the change, ``signoff run --only lock,design,bench`` passed
lock, design and all 12 bench runs (983.04 Msps, latency 1,040 cycles).
``make xcheck`` passed with no X or Z on the control outputs in 1,489
``clk_dsp`` cycles, and ``make model-check`` passed with the committed cases
unchanged. ``--only coverage,mutants`` passed both checks: lines 98.9%,
branches 98.0%, mutants 29 of 30 and control mutants 17 of 20.

The three earlier survivors (the divider's last adder, ``gram_write[3]`` of
set 0 row 1, the combine's antenna reset) are drawn again. The control draw
now also lands in the new code, and survives: ``issue_run`` stuck at 1 as the
enable of a ``pick_i`` copy. No port can see it, because ``issue_set`` and
``issue_i`` are loaded only on the edge that asserts ``issue_run``, so
the copy reloads the value that it already holds. From a start of zeros the
copy can be set before the first issue, but no row is written back until
``back_run`` is asserted. The prover left it undecided. This also means that
the enable of every select register saves neither toggles nor power and
costs a multiplexer per register.

Results
=======

Placement, clock trees and global routing, each against its step in
signoff-2 (placement-7, cts-3, route-3). Setup is at SS, hold at FF, on
estimated parasitics.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-2
     - select-1
   * - cells after synthesis
     - 145,479
     - 145,518
   * - placement: setup WNS before ``repair_timing``
     - -459.6 ps (1,741 endpoints)
     - -293.4 ps (2,480 endpoints)
   * - placement: setup WNS / TNS after repair
     - -37.0 / -39.2 ps
     - -1.1 / -2.6 ps
   * - placement: hold WNS
     - +10.1 ps
     - +10.0 ps
   * - placement: cells, utilization
     - 166,059, 64.9%
     - 166,339, 65.0%
   * - placement: Vt mix RVT / LVT / SLVT
     - 82.3 / 17.0 / 0.7%
     - 82.4 / 17.0 / 0.7%
   * - clock trees: setup WNS before repair
     - -119.4 ps (1,115 endpoints)
     - -131.2 ps (1,467 endpoints)
   * - clock trees: setup WNS / TNS after repair
     - -3.0 / -4.2 ps
     - -0.1 / -0.1 ps
   * - clock trees: hold WNS
     - +14.1 ps
     - +14.1 ps
   * - ``clk_dsp`` latency at SS (skew)
     - 433.8 to 571.1 ps (137.3)
     - 417.6 to 539.8 ps (122.2)
   * - global route: overflow, usage
     - none after two rounds, 27.1%
     - none after two rounds, 27.1%
   * - first global route: setup WNS / TNS, hold
     - -72.4 / -10,185 ps, -16.1 ps
     - -43.7 / -15,759 ps, +8.0 ps
   * - fresh global route: setup WNS / TNS, hold
     - -48.1 / -290 ps, +5.7 ps
     - -16.7 / -99.2 ps, +9.0 ps
   * - after the second repair: setup WNS / TNS, hold
     - -5.9 / -5.9 ps, +13.1 ps
     - -1.1 / -1.5 ps, +15.0 ps
   * - global route: cells, utilization, Vt mix
     - \-
     - 182,962, 69.8%, 81.0 / 17.9 / 1.1%

The repairs on the global routes inserted 28 buffers for slew, 82 and 2
for setup with 481 and 23 cells resized (466 and 22 of them Vt swaps), and
574 and 209 hold buffers. The clock tree repair inserted 10,200 hold
buffers.

Worst paths on a fresh route
============================

A scratch OpenROAD session read ``5_1_global_route.odb`` with
``flow/load.tcl``, routed it again from scratch with the stage's layers and
adjustments (no overflow, 27.2%), and timed it: setup -20.8 ps, TNS
-638.8 ps on 77 endpoints, hold +8.9 ps. The same measurement on route-3's
database read -35.3 ps, TNS -164 ps and hold +7.8 ps (correlation-1), so
the worst slack is better and the total worse. The five worst paths all
start at the waiting slot's valid bit and end at right-hand sides of the
working sets:

::

  Startpoint: u_solver/slot_valid[0]$_SDFF_PP0_
  Endpoint: u_solver/g_set[4].g_row[2].rhs_q[25]$_DFFE_PP_     -20.78   slack (VIOLATED)
  Endpoint: u_solver/g_set[0].g_row[2].rhs_q[24]$_DFFE_PP_     -20.63
  Endpoint: u_solver/g_set[5].g_row[2].rhs_q[25]$_DFFE_PP_     -20.62
  Endpoint: u_solver/g_set[1].g_row[2].rhs_q[25]$_DFFE_PP_     -18.54
  Endpoint: u_solver/g_set[5].g_row[2].rhs_q[24]$_DFFE_PP_     -18.42

  Fanout     Cap    Slew   Delay    Time   Description
     38   49.01   31.83  110.89 1049.58 v u_solver/gain2052/Y (BUFx24_ASAP7_75t_L)
      1    4.83   60.79  128.06 1177.64 v u_solver/_42079_/Y (AO21x1_ASAP7_75t_R)
      6   14.61  126.91   80.01 1257.65 ^ u_solver/_42080_/Y (NAND2x2_ASAP7_75t_R)

The slot choice (``chosen``, from ``slot_valid`` and ``older``) selects the
targets that a starting cluster writes into every working set, and it
reaches them through three BUFx24 gain buffers (about 215 ps), launched
62 ps late against the capture clock. Of the 77 misses, 55 start at
``slot_valid``. The select copies themselves now have slack: the worst
path from ``pick_k`` has +115.6 ps and from ``pick_i`` +259.8 ps. One
endpoint from ``pick_y`` misses by -0.2 ps, through the read of ``y`` and
the zero test of the rotation unit's first direction into
``lane_first_turn``.

Not run, and open
=================

* Detailed routing, extraction, the ECO round and ``signoff`` timing were not
  run, so no figure here is an extracted one.
* gatesim, equiv and rtl need the final netlist and were not run. Neither
  were ``make check_floorplan`` and ``make early``.
* The fresh route reads 19.7 ps worse than the stage's last figure on
  incremental routes (-20.8 against -1.1 ps), so the gap that correlation-1
  found between incremental and fresh routes remains.
* The first global route's TNS is larger than route-3's (-15,759 against
  -10,185 ps), and placement had more endpoints failing before repair,
  although the worst slack improved at every step.
* The slot choice into the working sets is the next path to fix. It needs
  the same kind of RTL change, for example the chosen slot's targets
  registered ahead of the start.
