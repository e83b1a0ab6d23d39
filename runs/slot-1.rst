==============================================
Copies of the waiting slot's choice, slot-1
==============================================

On a fresh global route of select-1 the worst setup paths (-20.8 ps, 55 of
77 failing endpoints) started at the solver's ``slot_valid[0]`` and ended at
right-hand sides of the working sets. The slot choice ``chosen``, a function
of ``slot_valid`` and ``older``, selects the targets, indices and active bits
that a starting cluster writes into its working set, and the indices that the
tap loader takes. The multiplexers between the two slots are shared by the six
working sets (the last NAND2 of the path drives six loads), so the choice
reached about 220 selects, counted from the RTL, through a cone of gates and
three BUFx24 gain buffers (about 215 ps), and it was launched 62 ps late
against the capture clock.

Change
======

The change (``slot-1.patch``, against ``77ddea0``) is not on the main line,
because the fresh route below reads worse than select-1's. The slot state is computed as its next value (``slot_valid_next``,
``older_next``) and then registered, and ``chosen_next`` is taken from that
next value. Twelve registers load ``chosen_next`` and therefore always equal
``chosen``: one for each word of each row (real target, imaginary target,
index with the active bit). A copy drives the multiplexers of its word alone,
at most 21 selects, and the index copy of row 0 also gives the antenna. The
multiplexers stay shared by the working sets, so the change adds no
multiplexer. No latency changes. The copies are listed in the microarchitecture
manual (Solver), and an assertion in the RTL compares each with ``chosen`` in
every cycle after reset, in every bench run.

Two other forms were synthesized on the way and dropped. One copy for each
word of every row of every working set (76 registers) kept all its copies, but
gave every working set its own multiplexers: 147,688 cells against
select-1's 145,518. The twelve copies of the final form, written as indexed
reads (``slot_re[row_chosen[row][0]]``), came out of the flow's synthesis as a
single register, although a plain Yosys ``synth`` of the solver alone still
held all twelve after its coarse stage.
Written as explicit multiplexers, all twelve are kept. The cause of the merge
was not looked into. The synthesized netlist of the final form holds the 12
``row_chosen`` registers, each with ``chosen_next`` as its input.

The flow of ``7a3748f``, whose stages through global routing are unchanged since, ran from synthesis through global
routing in a build folder of its own with three threads, beside other runs on
the machine.

Function checks
===============

On the RTL of the change, ``signoff run --only
lock,design,bench,coverage,mutants`` passed every check: all 16 bench items
(983.04 Msps, latency 1,040 cycles), lines 98.9% and branches 98.1%, mutants
29 of 30 and control mutants 17 of 20. The survivors are the four of
select-1 (the divider's last adder, ``gram_write[3]`` of set 0 row 1, the
combine's antenna reset, and ``issue_run`` as the enable of a ``pick_i``
copy), with no mutant drawn in the changed lines. ``make xcheck`` passed (no
X or Z on the control outputs in 1,489 ``clk_dsp`` and 351 ``pclk`` cycles)
and ``make model-check`` passed with the committed cases unchanged.

Results
=======

Placement, clock trees and global routing, each against its step in
select-1. Setup is at SS, hold at FF, on estimated parasitics.

.. list-table::
   :header-rows: 1

   * - figure
     - select-1
     - slot-1
   * - cells after synthesis
     - 145,518
     - 146,414
   * - placement: setup WNS before ``repair_timing``
     - -293.4 ps (2,480 endpoints)
     - -272.5 ps (2,762 endpoints)
   * - placement: setup WNS / TNS after repair
     - -1.1 / -2.6 ps
     - -6.2 / -44.0 ps
   * - placement: hold WNS
     - +10.0 ps
     - +10.1 ps
   * - placement: cells, utilization
     - 166,339, 65.0%
     - 167,217, 65.2%
   * - placement: Vt mix RVT / LVT / SLVT
     - 82.4 / 17.0 / 0.7%
     - 81.6 / 17.0 / 1.5%
   * - clock trees: setup WNS before repair
     - -131.2 ps (1,467 endpoints)
     - -171.6 ps (1,395 endpoints)
   * - clock trees: setup WNS / TNS after repair
     - -0.1 / -0.1 ps
     - -1.8 / -5.3 ps
   * - clock trees: hold WNS, hold buffers
     - +14.1 ps, 10,200
     - +12.7 ps, 3,588
   * - ``clk_dsp`` latency at SS (skew)
     - 417.6 to 539.8 ps (122.2)
     - 435.2 to 578.7 ps (143.4)
   * - port registers from the mean arrival
     - at most 21.6 ps
     - at most 40.6 ps
   * - global route: overflow, usage
     - none after two rounds, 27.1%
     - none after two rounds, 27.0%
   * - first global route: setup WNS / TNS, hold
     - -43.7 / -15,759 ps, +8.0 ps
     - -54.3 / -8,879 ps, +2.2 ps
   * - fresh global route: setup WNS / TNS, hold
     - -16.7 / -99.2 ps, +9.0 ps
     - -48.7 / -340.3 ps, +0.6 ps
   * - after the second repair: setup WNS / TNS, hold
     - -1.1 / -1.5 ps, +15.0 ps
     - +0.2 / 0.0 ps, +14.6 ps
   * - global route: cells, utilization, Vt mix
     - 182,962, 69.8%, 81.0 / 17.9 / 1.1%
     - 183,692, 70.0%, 80.4 / 17.9 / 1.7%

The repairs on the global routes inserted 24 buffers for slew, 86 and 2 for
setup with 405 and 40 cells resized (378 and 29 of them Vt swaps), and 645
and 322 hold buffers. At placement the worst paths ran inside the rotation
unit (``lane_first_turn`` to ``lane_u``), and repair swapped 2,311 cells to a
faster Vt against select-1's 977.

Worst paths on a fresh route
============================

A scratch OpenROAD session read ``5_1_global_route.odb`` with
``flow/load.tcl``, routed it again from scratch with the stage's layers and
adjustments (no overflow, 27.1%), and timed it: setup -48.3 ps, TNS
-680.2 ps on 24 endpoints, hold +10.0 ps. select-1 read -20.8 ps, TNS
-638.8 ps on 77 endpoints and +8.9 ps in the same measurement. Of the 24
misses, 19 start at ``back_k_hot[2]``, the write-back row decode of the
rotation unit, and end at right-hand sides of set 3, row 2. The other five
start at five different registers and miss by 20.3 ps at most.

::

  Startpoint: u_solver/back_k_hot[2]$_DFF_P_
  Endpoint: u_solver/g_set[3].g_row[2].rhs_q[42]$_DFFE_PP_     -48.29   slack (VIOLATED)
  Endpoint: u_solver/g_set[3].g_row[2].rhs_q[26]$_DFFE_PP_     -46.31
  Endpoint: u_solver/g_set[3].g_row[2].rhs_q[34]$_DFFE_PP_     -45.38
  Endpoint: u_solver/g_set[3].g_row[2].rhs_q[25]$_DFFE_PP_     -41.66
  Endpoint: u_solver/g_set[3].g_row[2].rhs_q[18]$_DFFE_PP_     -37.21

  Fanout     Cap    Slew   Delay    Time   Description
     28   65.61   40.13   38.79  939.29 ^ u_solver/gain1971/Y (BUFx24_ASAP7_75t_L)
     49   73.36   24.66   32.97 1160.94 v u_solver/gain451/Y (BUFx24_ASAP7_75t_SL)
      1    0.84   32.13  242.31 1403.25 v u_solver/_55057_/Y (OA211x2_ASAP7_75t_R)

The path decodes the row's write (``rotate_k`` and ``start_here``) into the
select of its right-hand-side multiplexers through seven buffers, three of
them BUFx24, and the last select net (49 loads, spanning about 40 by 38 um)
reaches the OA211 242 ps after its buffer, wire included. The start point is
clocked 48 ps later than the capture flop. The path from ``slot_valid`` now
misses only through ``start`` into the same select net (-4.1 ps). The choice
copies themselves have +181.9 ps, ``pick_k`` +110.0 ps, ``pick_i``
+285.4 ps and ``pick_y`` +22.0 ps.

The slot choice no longer leads, and the failing endpoints fell from 77 to
24, but the worst slack of the fresh route is 27.5 ps worse than select-1's,
on a single row's write select. That select is the next path to fix, for
example with the row's write decode registered per word, as was done for the
row selects of the reads.

Not run, and open
=================

* Detailed routing, extraction, the ECO round and ``signoff`` timing were not
  run, so no figure here is an extracted one.
* gatesim, equiv and rtl need the final netlist and were not run. Neither
  were ``make check_floorplan`` and ``make early``.
* After the tree, a port register stood 40.6 ps from the mean arrival of its
  clock (the stage's own figure), where select-1 had 21.6 ps and the clocks
  check allows 30 ps. Which register it is was not looked into.
