=======================================
Release 1.1 RTL at synthesis, size-2
=======================================

Release 1.1 puts the outside pulses into the solve (review rows R17 to R32).
Its RTL was first written to the specification's form and then cut for area
with the function and every latency unchanged. Each netlist below is ORFS
synthesis (``make synth``, four threads) counted by ``make cell-count``.

.. list-table:: Standard cells and macros at synthesis
   :header-rows: 1

   * - unit
     - release 1.0 (size-1)
     - 1.1, first RTL
     - 1.1, fe96bcb
     - estimate
   * - slot ring
     - 4,624
     - 8,776
     - 4,012
     - 6,300
   * - scheduler
     - 14,587
     - 24,986
     - 22,039
     - 18,500
   * - rotation unit
     - 25,973
     - 26,308
     - 17,634
     - 26,600
   * - back-substitution
     - 11,753
     - 12,980
     - 12,414
     - 12,500
   * - correction
     - \-
     - in solver control
     - 6,301
     - 3,600
   * - working sets with reads and selects
     - 25,382
     - 40,458
     - 38,978
     - 37,300
   * - solver control
     - 3,366
     - 13,764
     - 6,487
     - 4,300
   * - pulse generators (four)
     - 30,608
     - 33,656
     - 33,318
     - 32,600
   * - other units
     - 27,716
     - 27,847
     - 27,515
     - 27,782
   * - total
     - 144,009
     - 188,775
     - 168,698
     - 169,482
   * - area, um2 (with 1,713 um2 of macros)
     - 20,820
     - 26,153
     - 23,689
     - \-

The first RTL (scheduler ``22c592c`` and ``67186ef``, solver ``d426655``, merged
with the model and bench of the time) came to 188,775 cells, over the size
bar of 180,000 (1.5 times the locked 120,000). On the fixed outline of
release 1.0 its floorplan utilization was 66.8% and global placement reported
87.7% of the free area in use against 69.4% for release 1.0::

  [INFO GPL-0019] Utilization:                    87.720 %
  [INFO GPL-1004] Minimum Feasible Density        0.8800 (cell_area / free_area)

Five changes then took about 20,000 cells out (each figure against its own baseline), each shown cycle- and bit-identical
to the RTL before it by dumping every output sample, counter, weight, read
and start over the twelve bench runs, and by the solver's and scheduler's own
unit benches:

* the slot ring keeps two slots in three bits, stores its rows inverted and
  shares one row multiplexer between its output and the horizon's read point,
  which are always 270 slots apart (-4,764);
* the scheduler drops the registers of each generator's previous booking and
  presents the cluster from its row copies (-2,968);
* the rotation unit has three lanes instead of five, each rotation issued for
  the matrix, three cycles later for the right-hand sides and six cycles
  later for the outside columns (-8,630);
* the words below the diagonal of column 0 are not kept in the working sets
  (-1,561), and the back-substitution's operand history counts values
  instead of cycles (-556);
* the solver's read reference and weight port use registered one-hot
  selects instead of set-indexed multiplexers (-1,902).

``L_SOLVE`` stayed at 191 cycles with six working sets. On the same outline
the floorplan of ``fe96bcb`` is 60.48% full and global placement (``make
check_floorplan``, six threads) reports::

  [INFO GPL-0019] Utilization:                    80.077 %
  [INFO GPL-1004] Minimum Feasible Density        0.8100 (cell_area / free_area)

against 69.4% for release 1.0. The placement stage (``make place``, four
threads, 10 min 35 s) then buffered, repaired and legalized it::

  setup at slow: WNS -5.1 ps, TNS -18.4 ps
  hold at fast: WNS 10.0 ps
  setup misses in u_sched           6 endpoints, worst -5.1 ps
  setup misses in u_solver          8 endpoints, worst -2.0 ps
  setup misses in u_peak            1 endpoints, worst -1.2 ps
  Vt mix of 191084 cells: RVT 82.0%, LVT 16.6%, SLVT 1.4%
  utilization 74.1% (cells 27304.3 um2, macros 1713.0 um2, core 39167.4 um2)

.. list-table:: After placement, with estimated parasitics
   :header-rows: 1

   * - figure
     - release 1.0 (rebuild-1)
     - release 1.1, fe96bcb
   * - cells
     - 165,731
     - 191,084
   * - utilization of the core
     - 65.3%
     - 74.1%
   * - setup at SS
     - -4.3 ps, 8 endpoints
     - -5.1 ps, 15 endpoints
   * - hold at FF
     - +10.0 ps
     - +10.0 ps

Timing at this stage is as close to met as release 1.0's was. Release 1.0
grew from 65.3% after placement to 70.4% in its final database, mostly by its
clock trees and hold buffers, so release 1.1 would end near 79% if it grows
alike, against the 70.4% at which release 1.0 was routed. Whether it routes
is the next question (clock trees and global routing).

.. image:: placed-11.png

The picture (``scripts/layout_picture.py`` on the placed DEF; solver red,
scheduler orange, generators light blue, delay line blue, registers green,
macros dark) shows the solver filling the west 60% of the core, and one
island of blue cells near x = 150 to 200 um, north. That island was first
taken for generator cells; reading the placed DEF afterwards (route-11-2)
showed that it is the delay line's slot ring (3,766 of the cells in that
window are under ``u_delay/ring``), placed beside the scheduler and the
solver that read it, as in release 1.0 (``runs/ring-1.rst``). The correction came
out at 6,301 cells against 3,600 estimated, and the scheduler 3,500 over its
estimate. Not run: placement of fe96bcb's netlist beyond the CI flow lane,
timing of any new path, and the reductions left open (the correction's own
read multiplexers, fewer working sets for the R words of rows 1 to 3, and the
about 16,300 inverters that synthesis puts on flip-flop outputs).
