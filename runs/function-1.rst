=====================================
Testbench, coverage and mutants, CI-1
=====================================

``signoff run signoff/cfr.toml --only lock,design,bench,coverage,mutants`` on
commit ``4dac771``, in a fresh clone, as ``make ci`` runs it. The lock check
was not applicable in that clone, which has no locked folder beside it.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - design
     - pass, 14 of 14 items
   * - bench
     - pass, 9 of 9 runs; ``output_msps`` 983.04, ``latency_cycles`` 1,040
   * - coverage
     - pass: lines 98.8% (1,442 of 1,459), branches 97.8% (442 of 452)
   * - mutants
     - pass: 26 of 30 over all modules, 18 of 20 in control logic

The bench run takes about 14 s for all nine runs on Verilator, and the whole
check 12 minutes, most of it the mutants.

Survivors
=========

Each survivor still needs a better test. None is answered by a change to the
design.

.. list-table::
   :header-rows: 1

   * - draw
     - place and change
     - why no run sees it
   * - all 2
     - ``cfr_pulse_gen.sv:131``, the booking into one queue position of
       generator 0, antenna 1, stuck at 0
     - not analysed yet
   * - all 9
     - ``cfr_givens.sv:27``, ``y_lowest`` stuck at 1
     - by reading the code: it changes only a column entry of exactly -2^19
       under a negative pivot, which no case reaches
   * - control 92
     - ``cfr_solver.sv:733``, a working-set column write enable stuck at 1
     - not analysed yet
   * - control 97
     - ``cfr_solver.sv:683``, the back-substitution update select of working
       set 4 inverted
     - not analysed yet

Flow in the same run
====================

The same CI run synthesized commit ``4dac771`` to 164,022 cells
(20,577 um\ :sup:`2` of standard cells), sized the die at 423.0 x 105.8 um,
and took it through global placement. ``scripts/check_floorplan.tcl`` passed
every item, and ``signoff --early`` on the globally placed database passed
every check it runs (lock not applicable in the clone, placement taps, sdc,
constrained, exceptions), so its verdict was PARTIAL. The four-state check
found no unknown control output in 1,489 ``clk_dsp`` cycles after reset. The
whole CI run took 42 minutes and ended with 5 passed, 0 failed.

Not run: gate-level simulation (needs the final netlist).
