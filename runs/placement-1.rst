==========================
Placement, first full run
==========================

This run took the full-size design at ``NUM_GEN = 4`` (synth-2, 163,803
cells) through floorplan, power grid, scan flop swap, global placement and
placement with timing repair at SS and FF together. It is a trial run of the
flow on the RTL of that day, which then still held work in progress on the
solver; the CI run of commit ``4dac771`` repeats it through global placement.

Floorplan
=========

The outline comes from the synthesized area at 53% utilization, counting
standard cells and macros over the core, in a 4:1 rectangle.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized area
     - 20,626 um\ :sup:`2` cells, 1,713 um\ :sup:`2` macros
   * - die
     - 424.0 x 106.0 um (4.000:1)
   * - core
     - 419.7 x 100.4 um, 53.0% utilization
   * - scan flops swapped in
     - 22,596, with 57 clock gates and four reset-synchronizer flops left as they are
   * - taps and end caps
     - 4,565

``scripts/check_floorplan.tcl`` passed every item on the globally placed
database: macro positions, orientations and halos, pin sides and order, the
sample pins over the channel between the delay-line macros, signal layers M2 to
M7, supply pins on M9 and every supply pin connected.

Timing
======

.. list-table:: Setup at SS and hold at FF, estimated placement parasitics
   :header-rows: 1

   * - step
     - setup WNS (ps)
     - setup TNS (ns)
     - failing endpoints
     - hold WNS (ps)
   * - after global placement, unbuffered
     - -1,891
     - -17,472
     - \-
     - \-
   * - after ``repair_design`` (1,063 buffers, 307 resized)
     - -577
     - -3,668
     - 18,173
     - \-
   * - after ``repair_timing`` (2,243 resized, 2,019 of them to a faster Vt)
     - -181.8
     - -892
     - 14,531
     - +9.6 (364 hold buffers)

.. list-table:: Setup misses by unit after repair
   :header-rows: 1

   * - unit
     - endpoints
     - worst (ps)
   * - ``u_regs``
     - 42
     - -181.8
   * - ``u_solver``
     - 7,462
     - -170.9
   * - ``u_sched``
     - 3,346
     - -169.8
   * - generators 0 to 3
     - 902 to 957 each
     - -168.4 to -106.5
   * - ``u_combine``
     - 22
     - -116.8
   * - ``u_input``
     - 5
     - -31.4
   * - ``u_peak``
     - 7
     - -26.1

The worst path runs from the pulse readback select in ``cfr_regs``, placed at
the west end, through a chain of repeaters to the readback multiplexer of the
five pulse macros, whose data come from across the die::

    u_regs/pulse_copy[0]/QN (SDFHx1_ASAP7_75t_R)        80.4    80.4
    u_regs/wire1714/Y (BUFx12f_ASAP7_75t_SL)            32.7   139.4
    u_regs/_3997_/Y (INVx11_ASAP7_75t_SL)              224.8   364.2
    ...five repeaters...                                     701.9
    u_regs/_4475_/Y (OA21x2_ASAP7_75t_SL)              205.7  1007.7
    u_regs/ack_rdata[5]/D                                     1050.2
    required (941 - 30 uncertainty - 42.6 setup)               868.4
    slack                                                     -181.8

The solver's misses end in the working-set registers and the scheduler's in
the qualification and best-fit stage. Both are wide multiplexers whose inputs
are spread over the solver's half of the die (``runs/placed.png``), so wire
delay adds to a logic depth that met the period without wires.

Cause and next fixes
====================

The RTL was pipelined for the logic alone. The placement shows the cost of
distance: the solver covers about half of the die, and the readback and
status paths cross it. The fixes belong in the RTL while that is cheap:

* register the pulse readback data at ``cfr_regs`` before the copy
  multiplexer (the readback takes one cycle more);
* split the working-set write multiplexer of ``cfr_solver`` over two stages
  and register the row reads where they leave a working set;
* add a stage to the scheduler's qualification and best-fit selection (its
  latency fits within ``L_FORM``);
* register the weight broadcast at each generator before the queue update.

Vt mix and utilization
======================

.. list-table:: After repair, fill, taps and decaps aside
   :header-rows: 1

   * - figure
     - value
   * - standard cells
     - 166,301
   * - RVT / LVT / SLVT
     - 98.6% / 0.3% / 1.1%
   * - utilization (cells, taps and macros over the core)
     - 58.0% (22,715 um\ :sup:`2` cells, 1,713 um\ :sup:`2` macros)

Repair reached its result with almost no LVT or SLVT, so the misses are not a
matter of Vt: they need shorter paths. The run was repeated from the same
globally placed database with six threads in place of eight and gave the same slack to
the picosecond.

Not run: scan chain stitching, clock tree, routing, the whole sign-off.
