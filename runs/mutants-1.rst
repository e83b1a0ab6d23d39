===========================
Mutant survivors, mutants-1
===========================

The mutant check of signoff-6 leaves four survivors in control logic, all of
them in state that no output port shows. This record covers an attempt to
answer them with a testbench monitor that reads the solver's working-set
selects, and the same mutants applied by hand to a scratch copy of the RTL.
Nothing in ``rtl/`` or ``tb/`` was changed, so the figures of the mutant check
are still those of signoff-6.

.. list-table::
   :header-rows: 1

   * - survivor
     - place and change
     - intended behaviour (Microarchitecture, Solver)
   * - control 102
     - ``cfr_solver.sv``, ``!(reset || idle)`` stuck at 1 in
       ``rotation_write_next``
     - every registered write select equals the select decoded in the write
       cycle, so a rotation that is cut off by a reset or by ENABLE falling
       writes nothing more
   * - control 94
     - ``cfr_solver.sv``, ``gram_write[3]`` of set 0, row 1 stuck at 1
     - a row is written only by its rotations, its tap loads, the start of
       its cluster and the updates of its right-hand sides
   * - control 96
     - ``cfr_solver.sv``, ``issue_run`` stuck at 1 as the enable of a
       ``pick_i`` copy
     - the row selects of the rotation unit are registered in the cycle
       before the read and hold between issues
   * - control 95
     - ``cfr_combine.sv``, the reset term of the antenna bits stuck at 0
     - the antenna bits of the combine stages are cleared by reset, which is
       redundant because only ``valid[7] && ant[7]`` is read

Monitor in the testbench
========================

Such a monitor has to read ``dut.u_solver``. One hierarchical read of that
kind, added to the watchdog section of the testbench, failed the design check
(``signoff run signoff/cfr.toml --only design``)::

    FAIL  design       13 of 14 items passed, 6 s
            fail bench/inside: 1 places where the bench reaches inside the design: tb/cfr_tb.sv:325 dut.u_solver

Sign-off keeps every bench at the ports of ``cfr_top``, so the monitor was
removed again and no check of this kind is committed. An extra bench was not
tried. None of the four survivors can therefore be answered by the
sign-off bench in the way that was planned.

Mutants applied by hand
=======================

Each mutant was written into a scratch copy of ``rtl/cfr_solver.sv``, and
the bench was built with the bench check's own Verilator command. That command
keeps the RTL's assertions, which the mutant check leaves out. All twelve runs
were then made with ``+verilator+seed+1`` and ``+period_ns=0.941``. On commit
``8dff428`` with no change, design passed 14 of 14 items and bench 16 of 16.

.. list-table::
   :header-rows: 1

   * - mutant
     - runs failed
     - first failure
   * - control 102, ``rotation_write_next`` without its reset and idle terms
     - 1 of 12 (``test=config``)
     - at 10,595 ns, the solver's assertion on the registered rotation select
       of a right-hand side (``g_set[3].g_row[3].g_rhs[0]``)
   * - control 94, ``gram_write[3]`` of set 0, row 1 forced to 1
     - 0 of 12
     - \-
   * - control 96, ``issue_run`` replaced by 1 as the enable of every
       ``pick_i`` copy (more than the single drawn copy)
     - 0 of 12
     - \-

Control 95 was not applied by hand in the time available.

Survivors
=========

All four survivors stay listed. None of them is equivalent, because each
changes a register of the design. Control 102 leaves a working-set row
written in the first idle or reset cycle. Control 94 rewrites an entry of row
1 on every clock that the row's gate lets through. Control 96 loads a row
select in cycles with no rotation. Control 95 leaves ``ant[1..7]`` holding
their values through a reset.

Control 102 is caught by an ordinary simulation of the bench, through the
solver's own assertion, but not by the mutant check, which simulates without
assertions. Controls 94 and 96 are caught by no run and no assertion. A
monitor of the kind above, or an assertion on the Gram write enables and on
the rotation selects, would see both, but the first is not allowed in the
bench and the second would mean changing ``rtl/``.

No function run was made for this record, because neither the bench nor the
RTL changed. Lines, branches and mutants stay as measured in signoff-6
(98.97%, 98.13%, 29 of 30 and 16 of 20).
