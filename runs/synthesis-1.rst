=======================================
First synthesis and the generator count
=======================================

The first full-size synthesis ran ORFS at the WC corner with hierarchy kept,
RVT cells only and DFFHQx4 barred, on the RTL at ``NUM_GEN = 4``. It gave
176,475 cells and 23,138 um\ :sup:`2` of standard cells besides the seven
macros. The specification's estimate was about 113,000 placed cells and the
requirements' about 50,000.

.. list-table:: Cells by unit, synth-1 (from ``reports/synth_stat.txt``)
   :header-rows: 1

   * - unit
     - cells
   * - weight solver, rotation unit (``cfr_givens``)
     - 35,506
   * - weight solver, working sets, schedule and Gram reads
     - 34,052
   * - weight solver, back-substitution (dividers, multipliers)
     - 14,466
   * - excess lanes (two, one per antenna)
     - 31,184
   * - scheduler without its lanes
     - 13,975
   * - pulse generators (four, each 3,593 plus two multipliers of 1,648)
     - 27,556
   * - peak detector
     - 4,738
   * - delay line and slot ring
     - 6,364
   * - combine, registers, input stage, APB and synchronizers
     - about 8,600

The CORDIC lanes and the solver's working sets make up two thirds of the
count. The two excess lanes were already used in alternate cycles by the
scheduler, so one lane with the antenna in its tag now serves both at the same
latency. The second synthesis (synth-2) gave 163,803 cells and
20,626 um\ :sup:`2`.

Generator count
===============

``NUM_GEN`` sets both the number of pulse macros and about 21,000 cells per
step (one generator, one rotation lane, a row of every working set and a
share of the back-substitution). At 163,803 cells for four generators,
``NUM_GEN = 3`` would come nearer to the 50,000 cells of the requirements, but
it would leave six SRAM macros where the requirements fix seven, and three
overlapping pulses per antenna where the plan has four. ``NUM_GEN`` therefore
stays at 4. The size is brought down by implementation instead (one excess
lane above; smaller prefix adders and a leaner working-set write path are the
next candidates), and the cell count remains an open item against the
requirements' estimate.

Not checked here: timing, which the synthesis does not judge with wires.
