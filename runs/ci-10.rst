========================
CI in three lanes, ci-10
========================

CI runs five steps: ``model-check``, ``function``, ``xcheck``,
``check_floorplan`` (the flow from synthesis through scan stitching, then the
floorplan and chain check) and ``early``. Until now ``.ci/run`` ran them one
after the other, which took 27 minutes in ci-5 and 46 minutes beside a
sign-off run in ci-9, against the aim of 20.

Step times
==========

``.ci/run`` now prints the wall time of each step. The serial form of commit
``82a88f1`` ran on a fresh clone with an empty ``HOME`` and ``THREADS=4``. The
release run (8 threads) and other jobs shared the machine, with a load of 9 to
17 on its 15 cores.

.. code-block:: none

   model-check      passed    22 s
   function         passed   760 s
   xcheck           passed   830 s
   check_floorplan  passed  1081 s
   early            passed   279 s
   ci: 49 minutes
   5 passed, 0 failed

Two long pieces of work are single-threaded and independent of each other.
Yosys synthesis takes 8 minutes of ``check_floorplan`` on one core, and
``xcheck`` spends all but about 20 s compiling the RTL in Icarus, where every
sample of its stack was in the elaboration of generate blocks
(``PGenerate::elaborate_sig``). The serial form ran them one after
the other. The flow stages of ``check_floorplan`` took, from the times of
their results:

.. list-table:: flow stages of ``check_floorplan``, in s
   :header-rows: 1

   * - stage
     - serial, 4 threads
     - lanes, 1 thread
     - final, 1 thread
   * - synthesis
     - 499
     - 499
     - 522
   * - floorplan
     - 18
     - 18
     - 16
   * - power grid
     - 162
     - 158
     - 125
   * - scan flops
     - 13
     - 10
     - 11
   * - global placement
     - 347
     - 417
     - 455
   * - scan stitching
     - 10
     - 10
     - 10
   * - floorplan check
     - 31
     - 22
     - 29

The power grid stage spends most of its time in ``check_power_grid`` on VDD
and then on VSS, on one core. Global placement took 347 s with four
threads and 417 to 455 s with one, so more threads gain it little. ``early``
runs the placement survey and six timing sessions at once, then the two audits
at SS, and gains from threads up to seven.

Change
======

``.ci/run`` starts three lanes side by side and waits for all of them:

- the flow lane, ``check_floorplan`` and then ``early``
- ``model-check`` and then ``function``, in this order because the bench
  reads the cases that ``model-check`` writes
- ``xcheck``

``early`` starts once the floorplan check has begun, since make has then
brought every stage up to date, and the two read the stitched database side by
side. If the flow fails, ``early`` follows the check as before and fails too.
Every step writes its log, exit status and time to ``build/ci/``. After the
lanes end, the logs are printed in step order with each verdict, and a step
that left no status counts as failed. The output ends as before with the
verdicts, then the step times, the minutes and the counts. The flow lane gets
8 threads, ``function`` 6 and ``xcheck`` one core, which fills the 15 cores
(``FLOW_THREADS`` and ``FUNCTION_THREADS`` override the split). The steps and
their make targets are the same, and the Makefile is unchanged.

Results
=======

The lane form ran twice, each time on a fresh clone with an empty ``HOME``
and four cores (``FUNCTION_THREADS=2``, ``FLOW_THREADS=1``), beside the
release run and other jobs (load 9 to 14). The first run was of ``2298b35``, and the second,
of ``1df5967``, is the final form, which differs from it only in the default
split. Both passed.

.. list-table:: step times in s, threads in parentheses
   :header-rows: 1

   * - step
     - serial, ``82a88f1``
     - lanes, ``2298b35``
     - lanes, ``1df5967``
   * - model-check
     - 22 (1)
     - 27 (1)
     - 23 (1)
   * - function
     - 760 (4)
     - 1,225 (2)
     - 1,228 (2)
   * - xcheck
     - 830 (1)
     - 569 (1)
     - 529 (1)
   * - check_floorplan
     - 1,081 (4)
     - 1,134 (1)
     - 1,168 (1)
   * - early
     - 279 (4)
     - 603 (1)
     - 616 (1)
   * - whole run
     - 49 minutes
     - 28 minutes
     - 29 minutes

The results are the same. The synthesized netlist and the five databases from
the floorplan to scan stitching are bit-identical between the serial run with
four threads and both lane runs with one. The floorplan check gives the same
items in all three, and the figures of ``function`` (98.97% of lines, 98.13%
of branches, mutants 96.7% and 80.0% in control logic) and of ``early``
(96,015 timed endpoints) are equal, apart from the simulation's seconds.

On 15 cores the flow lane sets the time. From the stage times above, with
eight threads, it takes synthesis 499 to 522 s, floorplan 18 s, power grid 125
to 162 s, scan flops 12 s, global placement about 340 s, stitching 10 s and
``early`` about 165 s (ci-9 at eight threads), 1,170 to 1,230 s in all on this
loaded machine. ``function`` at six threads (760 s at four here, 448 s at
eight in ci-9) and ``xcheck`` (529 to 830 s) end well before it. CI alone
should therefore take about 20 minutes under this load, and less on an idle
machine. Synthesis slows with load: it
took 558 s in ci-9 and 594 s in ci-8, on busier machines, against 499 s here.
This is at the aim, with no margin shown, because no run was made on 15 idle
cores.

Failing step
============

A scratch clone of ``1df5967`` got a commit that changed one expected sample
of the ``review`` case and removed the global connection of VSS from the power
grid script, and ran the lane form with the same four cores.
``model-check`` wrote the case again from the model and failed on the
difference, ``function`` passed on the written cases, and the flow stopped in
the power grid stage:

.. code-block:: none

   [ERROR PDN-1004] Unable to find ground net: VSS
   ...
   model-check      FAILED     22 s  threads 1
   function         passed   1276 s  threads 2
   xcheck           passed    623 s  threads 1
   check_floorplan  FAILED    566 s  threads 1
   early            FAILED      6 s  threads 1
   ci: 21 minutes
   2 passed, 3 failed

``early`` started after the failed check and failed on the same stage, and
``.ci/run`` exited with status 1. A TERM sent to an earlier start of the same
test stopped every lane and its tools.

Not checked
===========

No run used 15 cores or an idle machine, so the time of CI alone is an
estimate from the stage times. One saving inside the flow lane was left out
because it changes a flow script, and with it the stage hashes of every build
folder: the power grid checks of VDD and VSS, most of the power grid stage, could run
beside the scan flop and placement stages. The test command section
of the README still describes the serial form.

ci-11
=====

``.ci/run`` on a fresh clone of ``af492f8`` (main with the integration notes,
the size count, the ``dense`` run, the views, the Vt recovery and the three
lanes), with an empty HOME and ``FLOW_THREADS=4 FUNCTION_THREADS=2``, beside
detailed routing at eight threads: 5 passed, 0 failed, in 21 minutes.

.. code-block:: none

   model-check      passed     29 s  threads 1
   function         passed   1246 s  threads 2
   xcheck           passed    680 s  threads 1
   check_floorplan  passed   1083 s  threads 4
   early            passed    248 s  threads 4
   ci: 21 minutes
   5 passed, 0 failed

ci-12
=====

``.ci/run`` on a fresh clone of ``be4fd61`` with an empty HOME and the
default split (eight threads for the flow, six for ``function``), alone on the
15-core machine: 5 passed, 0 failed. The build folder was made at 02:34:45
and the last status written at 02:55:03, 20 min 18 s, which the script
prints as 20 minutes. The aim of under 20 minutes is missed by about 20 s.

.. code-block:: none

   model-check      passed     28 s  threads 1
   function         passed    541 s  threads 6
   xcheck           passed    676 s  threads 1
   check_floorplan  passed   1072 s  threads 8
   early            passed    196 s  threads 8
   ci: 20 minutes
   5 passed, 0 failed

The flow lane sets the time: synthesis to the stitched database (about
1,050 s), then ``early`` (196 s), which starts once the stitched database is
there. ``function`` and ``xcheck`` end more than six minutes before it.
``early`` runs at most seven tool sessions at once, so more threads would not
shorten it; the next saving lies in the single-threaded synthesis and in the
power grid stage's supply check.

Power grid check out of the flow lane (ci-13, ci-14)
=====================================================

The power grid stage spent most of its time in ``check_power_grid`` on VDD
and then on VSS, one core each. ``9d7112a`` takes the two checks out of
``flow/pdn.tcl`` into ``scripts/check_grid.tcl`` (``make check_grid``, one
session a net, side by side), which reads the power grid database and fails on
an unreadable database, an unknown net or a grid that is not whole. On
signoff-5's power grid database it passed both nets in 50 s each. On a copy
with the 18 VSS straps on M6 removed it failed:

.. code-block:: none

   [ERROR PSM-0069] Check connectivity failed on VSS.
   FAIL  grid VSS: PSM-0069

The database that the power grid stage writes is bit-identical with the check
in it and without (the release run's and signoff-5's ``2_2_pdn.odb`` have the
same SHA-256). ``.ci/run`` runs ``check_grid`` as a sixth step in the flow
lane, started once this run has written the power grid database's hash, so it
runs beside scan flop insertion and global placement. ``final.tcl`` still
checks the grid of the final database.

ci-13 ran on a fresh clone of ``9d7112a`` with an empty HOME and
``FLOW_THREADS=4 FUNCTION_THREADS=2``, beside the release run's synthesis and
placement; ci-14 with the default split, beside the release run's clock tree
and global routing stages (load average 5 to 7 from that run alone):

.. list-table:: step times in s, threads in parentheses
   :header-rows: 1

   * - step
     - ci-12, ``be4fd61``, alone
     - ci-13, ``9d7112a``
     - ci-14, ``9d7112a``
   * - model-check
     - 28 (1)
     - 22 (1)
     - 24 (1)
   * - function
     - 541 (6)
     - 1,226 (2)
     - 565 (6)
   * - xcheck
     - 676 (1)
     - 779 (1)
     - 841 (1)
   * - check_grid
     - in the power grid stage
     - 66 (1)
     - 61 (1)
   * - check_floorplan
     - 1,072 (8)
     - 958 (4)
     - 1,037 (8)
   * - early
     - 196 (8)
     - 281 (4)
     - 217 (8)
   * - whole run
     - 20 min 18 s
     - 20 min 48 s
     - 20 min 25 s

Both passed all six steps. In ci-14 the power grid stage took 15 s (125 to
162 s before), but synthesis took about 570 s (505 s alone in signoff-5's
build) and global placement 384 s, both slowed by the release run beside
them, so the whole run is not shorter than ci-12. On an idle machine the flow
lane's stages sum to about 1,100 s (synthesis 505, floorplan 17, power grid
19, scan flops 10, global placement 340, stitching 8, ``early`` 196); that is
an estimate from the stage times, not a measured run.

ci-15
=====

``.ci/run`` on a fresh clone of ``62c4f7a`` (release 1.0) with an empty HOME
and the default split, alone on the 15-core machine: 6 passed, 0 failed. The
start marker was written at 09:17:32 and the last status at 09:37:45, 20 min
13 s, so the aim of under 20 minutes is still missed, by about 13 s.

.. code-block:: none

   model-check      passed     29 s  threads 1
   function         passed    554 s  threads 6
   xcheck           passed    602 s  threads 1
   check_grid       passed     61 s  threads 1
   check_floorplan  passed   1019 s  threads 8
   early            passed    226 s  threads 8

The power grid stage took 22 s (125 to 162 s with its checks in it), but
synthesis took about 555 s beside the other lanes, against 505 s alone, and
global placement 383 s, so the flow lane (1,213 s) saved less than the power
grid checks' time. The flow lane is now synthesis, global placement and
``early``, each a fixed piece of single-threaded or tool-bound work.

ci-16, on a replaced machine
============================

The machine was replaced after ci-15: the new one has 15 cores of an AMD
EPYC model, 48 GB, and the same tool versions (Yosys 0.69, OpenROAD 26Q2,
signoff 1.6d, Icarus 13, Verilator 5.046). ``.ci/run`` ran on a fresh clone
of ``a3e5163`` (release 1.0's flow, test command and bench; later commits
change records and documents only), with an empty HOME, the default split and
no other job: 6 passed, 0 failed. The start marker was written at 14:17:29
and the last status at 14:25:57, 8 min 28 s.

.. code-block:: none

   model-check      passed     10 s  threads 1
   function         passed    413 s  threads 6
   xcheck           passed    212 s  threads 1
   check_grid       passed     31 s  threads 1
   check_floorplan  passed    422 s  threads 8
   early            passed     96 s  threads 8
   ci: 8 minutes
   6 passed, 0 failed

The flow lane still sets the time: synthesis 225 s (Yosys 215 s, against
505 s alone on the former machine), floorplan 11 s, power grid 8 s, scan
flops 4 s, global placement 158 s (340 s), stitching 4 s, then ``early``
96 s (196 s). The figures are the former runs': ``function`` gives 98.97% of
lines, 98.13% of branches, mutants 96.7% and 80.0% in control logic, and
983.04 Msps at 1,040 cycles; ``early`` times 96,015 endpoints with 16
exceptions over 1,084 endpoints; the floorplan check passes every item with
chains of 3,387 and 3,388 flops and the ``pclk`` chain of 89. The netlist
and databases of the former machine are gone with it, so they were not
compared byte for byte.

The aim of under 20 minutes is met on this machine, by the machine and not by
a change of the project: the same steps took 20 min 13 s on the former one
(ci-15).

ci-17: release 1.1's RTL
------------------------

``bash .ci/run`` on a fresh clone of ``fe96bcb`` (release 1.1's RTL after the
reductions of size-2, with its model, cases and documents), with an empty
HOME, six flow threads and five for ``function``, beside two synthesis and
placement runs of the same RTL on the machine: 6 passed, 0 failed, in
12 min 55 s.

.. code-block:: none

   model-check      passed     31 s  threads 1
   function         passed    742 s  threads 5
   xcheck           passed    251 s  threads 1
   check_grid       passed     39 s  threads 1
   check_floorplan  passed    626 s  threads 6
   early            passed    138 s  threads 6
   6 passed, 0 failed

``model-check`` now also runs the proof of the outside-pulse bound and the
overlap check. ``function`` gives 99.07% of lines, 97.92% of branches,
mutants 90.0% (27 of 30) and 85.0% in control logic (17 of 20), and 983.04
Msps at 1,040 cycles, 16 of 16 bench items. ``early`` times 107,960
endpoints with 16 exceptions over 1,098 endpoints. The floorplan check
passes every item, with release 1.0's outline, macros and pins, and reports
60.48% at the floorplan. The survivors, which the bench does not yet reach:

.. code-block:: none

   survivor 4 (all): rtl/cfr_solver.sv:1283: 'issue_kind == KIND' stuck at 1, in the logic of u_solver.pick_k
   survivor 6 (all): rtl/cfr_prefix_add.sv:43: u_solver.back_substitution.divide.g_lane[0].last_adder.prop[31] stuck at 1
   survivor 31 (all): bit 0 of 'not' stuck at 1, in the logic of u_solver.held_next
   survivor 97 (control): rtl/cfr_combine.sv:44: gen_gen[0].u_gen.rst stuck at 0 in 'rst || held_restart'
   survivor 105 (control): rtl/cfr_solver.sv:1667: u_solver.g_set[3].g_row[1].load_here_next stuck at 1
   survivor 108 (control): rtl/cfr_solver.sv:1512: '!(reset || idle)' stuck at 1 in 'back_run[WRITE_BACK-1] && !(reset || idle)'

The run before the reductions (``3978b49``, ci-17a, the same way beside other
work) also passed 6 of 6 in 13 min 1 s, with 99.13% and 98.04% coverage and
mutants 27 of 30 and 16 of 20.

ci-18 on ``92ccb6e`` (release 1.1 with the documents of this record), a fresh
clone with an empty HOME and the default split, beside a four-thread
placement run: 6 passed, 0 failed, in 13 min 41 s (model-check 38 s,
function 718 s, xcheck 159 s, check_grid 36 s, check_floorplan 677 s, early
161 s), with the figures of ci-17.


ci-19 on ``9456c53`` (ci-18's line with four more directed bench cases and a
short reset pulse in the resets run), a fresh clone with an empty HOME and
the default split, beside a global-routing run and a helper's bench runs:
6 passed, 0 failed, in 15 min 2 s (model-check 44 s, function 748 s, xcheck
169 s, check_grid 41 s, check_floorplan 776 s, early 145 s). Bench 16 of 16
in twelve runs; coverage 99.157% of lines (2,235 of 2,254) and 98.194% of
branches (707 of 720); mutants 28 of 30 (2 others proved equivalent by the
command, 1 set aside) and 18 of 20 (3 proved equivalent). The four cases
added are ``late`` (two windows closing 7 cycles apart after a timeout, a
late booking made a row of both clusters, and a booking between a window's
test and rows cycles), ``rounds`` (rows two cycles after the previous
cluster's), ``cancel`` (a frame start falling in the rows cycle of a
replacing cluster) and ``hold`` (a replacing cluster presented in the last
cycle of a frame); each was seen to fail on one changed expected sample. The
short reset pulse catches survivor 97 and ``hold`` catches survivor 31. The
survivors left:

.. code-block:: none

   survivor 4 (all): rtl/cfr_solver.sv:1283: 'issue_kind == KIND' stuck at 1, in the logic of u_solver.pick_k
   survivor 6 (all): rtl/cfr_prefix_add.sv:43: u_solver.back_substitution.divide.g_lane[0].last_adder.prop[31] stuck at 1
   survivor 105 (control): rtl/cfr_solver.sv:1667: u_solver.g_set[3].g_row[1].load_here_next stuck at 1
   survivor 108 (control): rtl/cfr_solver.sv:1512: '!(reset || idle)' stuck at 1 in 'back_run[WRITE_BACK-1] && !(reset || idle)'

What is known of each, by reasoning and by runs outside the sign-off
command; none of the three arguments of equivalence is a proof that a tool
has checked:

- survivor 4 adds R[2][3] into outside column 2 during the outside issue of
  rotation (2, 3) in working set 1. That matters only in a cluster with three
  outside pulses whose rows 2 and 3 are both active and coupled; a z3 query
  on the model of ``model/check_outside.py`` finds such a cluster only after a
  replacement (for example generator 0 holding a pulse at -119, generator 1
  at -118 and a new peak at 9, generator 2 at -127 and 0, generator 3 at
  -182 and -55). No bench case builds it yet.
- survivor 6 is bit 11 of level 1 in the carry tree of the divider's last
  adder. A Python copy of the tree over every input with a magnitude under
  8,192 and every shift from 0 to 63 changes the sign only for remainders
  from -3,135 to -1,025, and the divider's bounds (``|yy| < 2|d|`` and the
  step bound on each remainder) keep that adder's input within 140 in every
  case whose result is used.
- survivor 105 is the load select of one diagonal word. It writes only while
  that row's gated clock is open, which happens at phase 4 of a frame only in
  the cluster's start frame, for the diagonal load itself, when the true
  select is high too. An instrumented copy of the RTL found no cycle, in
  ``r17+r18+r19`` and ``dense+r21+carry+enable``, where the stuck select
  differs from the true one with the clock open (columns 1, 2 and 3).
- survivor 108 adds one rotation write-back in the first cycle of a reset or
  idle, into the working set of a cluster that the same event discards; the
  next cluster in that set writes every word it reads in its start frame
  before any read, and no start falls in that cycle.

ci-20 on ``4048c56`` (ci-19's line with the case ``columns`` in the run
``test=review+columns``, the restitching of the scan chains in the
clock-tree stage, which CI does not reach, and records), a fresh clone with
an empty HOME, beside two flow runs: 6 passed, 0 failed, in 14 min 10 s
(model-check 33 s, function 780 s, xcheck 137 s, check_grid 44 s,
check_floorplan 737 s, early 126 s). Coverage as in ci-19; mutants 29 of 30
and 18 of 20. ``columns`` builds the arrangement of survivor 4 on antenna 1
at 491.52 Msps: a cluster that replaces a timeout cluster, carries three of
its rows, takes one new row and has three outside pulses, started in
working set 1 (the case starts in a frame of set 0 and pauses antenna 1 so
that the cluster lands in set 1); with the mutant the first output sample
differs at case cycle 1760 by 2 LSB. The case was seen to fail on one
changed expected bit, on a moved mark and on swapped booking sizes. It
reaches the mutant only in set 1, and only because the sets follow the
frames from reset, which the microarchitecture manual and the RTL state and
the specification does not. Survivors 6, 105 and 108 remain, with what is
known of each under ci-19.

ci-21 on ``bbbb437`` (routability-driven global placement in the flow, which
the flow lane's ``check_floorplan`` runs), a fresh clone with an empty HOME,
beside one global-routing run: 6 passed, 0 failed, in 12 min 12 s
(model-check 32 s, function 613 s, xcheck 171 s, check_grid 27 s,
check_floorplan 635 s, early 108 s), with ci-20's bench, coverage and
mutant figures.

ci-22 on ``8bde266`` (the mends of the outside-pulse comparators and of the
register crossing through a ``clk_dsp`` reset, the bench cases ``replace``
in ``test=review+columns+replace`` and ``meet`` in ``test=resets+meet``,
and the documents), a fresh clone with an empty HOME, beside one
global-routing run: 6 passed, 0 failed, in 13 min 1 s. Bench 16 of 16,
coverage 99.38% of lines and 98.33% of branches, mutants 29 of 30 and 18
of 20 with the same three survivors (6, 105, 108). Both new cases were seen
to fail on the RTL of ``dc7e8a9`` with the new bench: ``replace`` at case
cycle 1314 (peak 188 leaves uncancelled) and ``meet`` on a read of THRESHOLD
with ``rst_dsp_n`` low from 8.1 ns after the setup edge for 6.59 ns (pready,
no PSLVERR, prdata 0).

ci-23 on ``98d5730`` (global routing with 5% reserve on M5 to M7, which CI
does not reach, the merge of release 1.0.1's branch without its files, and
records), a fresh clone with an empty HOME, beside release 1.0.1's record
run and a paused detailed-routing run: 6 passed, 0 failed, in 21 min 28 s
(model-check 40 s, function 929 s, xcheck 211 s, check_grid 50 s,
check_floorplan 1,165 s, early 145 s), over the 20 minutes with the
machine shared; ci-22's bench, coverage and mutant figures.

ci-24 on ``1ab08a4`` (release 1.0.1's merge and records), a fresh clone with
an empty HOME, alone on the machine: 6 passed, 0 failed, in 16 min 22 s,
with ci-22's bench, coverage and mutant figures.

ci-25 on ``b3c3457`` (the comment of ``count_reset``, the proof of the
63-cycle wait in ``model-check``, the clock-gate copies and the constraint
reading of the stages after the tree, which CI does not reach, and
records), a fresh clone with an empty HOME, beside a detailed-routing run
on eight threads: 6 passed, 0 failed, in 17 min 27 s (model-check 75 s,
function 807 s, xcheck 255 s, check_grid 34 s, check_floorplan 922 s,
early 145 s). Bench 16 of 16, coverage 99.38% of lines and 98.33% of
branches, mutants 29 of 30 and 18 of 20 with survivors 6, 105 and 108.
