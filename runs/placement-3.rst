===================================================================
Synthesis buffers, port buffers and the slot ring fence, placement-3
===================================================================

Three placements of the frozen RTL on the fixed outline, each from the
floorplan through placement with repair at SS and FF together, with the
flow changes below. Figures are at placement with estimated parasitics.

Changes
=======

* The outline is fixed at 411.804 x 102.951 um (core 407.484 x 96.120 um),
  the 53% outline of the frozen synthesis. ``flow/floorplan.tcl`` no longer
  sizes it from the netlist.
* The 8,430 buffers that ABC left in the netlist are removed before global
  placement (``remove_buffers``).
* Every input and output port gets a buffer at its pin (``buffer_ports``,
  and ``insert_buffer`` for ``scan_en`` and ``test_mode``, which
  ``buffer_ports`` leaves out because the constraints hold them by case
  analysis).
* ``repair_design`` works with a margin of 20% on slew and 10% on
  capacitance at every stage, so that the slow corner's 320 ps limit has
  room for the gap to extraction.
* The delay line's slot ring is fenced into the north of the spine (below).
  The fence was taken out again after route-2, whose global route
  overflowed inside it.

The slot ring
=============

The cells at the west edge, 16 to 50 um from the west side, were 4,523 cells
of ``u_delay/ring`` (about 1,100 um\ :sup:`2` after repair), with 1,993 of
``u_sched/u_excess`` and 1,529 of ``u_solver/back_substitution`` around them.
The ring is 2,048 row flops behind 32 clock gates, and a read multiplexer.
Its only nets to the rest of the design are two data bits in and out, the
pointer controls, ``ring_delay``, the clock and the scan enable, so nothing
holds it near the delay line: the two largest nets it has lead to the west
edge, where the ports of ``clk_dsp`` and ``scan_en`` are, and the placer left
it in free space in the solver's region, 250 to 300 um from the delay-line
macros. These placements put the ring in an exclusive region over the spine's
north half on both sides of the sample channel (``flow/floorplan.tcl``, 64
rows from y = 48.06 um, 2,115 um\ :sup:`2`), sized for 1.4 times the ring's
synthesized area at the placement density. The scan flop swap keeps each
flop in its group, and buffers whose every neighbour is in the ring (leaf
clock buffers and hold buffers) join the group before each legalization.
That rule was too strict: in cts-2 no buffer joined, because the leaf
buffers under one clock gate share their input net with each other, and they
were legalized outside the fence (up to 13.6 um away).

Results
=======

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-1
     - placement-3
     - placement-4
     - placement-6
   * - buffers before placement
     - 8,430 from ABC
     - none
     - 27,502 by gain
     - 27,502 by gain
   * - wire capacitance in the estimates
     - platform
     - platform
     - platform
     - +25% (correlation-1)
   * - buffers from ``repair_design`` after placement
     - 1,038 in 427 nets
     - 7,674 in 1,793 nets
     - 791 in 390 nets
     - 1,157 in 529 nets
   * - setup WNS at SS before ``repair_timing``
     - -398.7 ps
     - -697.6 ps
     - -339.6 ps
     - -412.0 ps
   * - setup WNS / TNS at SS after repair
     - 0.0 / 0
     - -49.0 / -19,714 ps
     - -0.2 / -0.2 ps
     - -1.2 / -1.7 ps
   * - hold WNS at FF
     - +9.9 ps
     - +9.8 ps
     - +10.1 ps
     - +9.9 ps
   * - cells
     - 147,020
     - 145,411
     - 165,778
     - 166,153
   * - utilization
     - 58.3%
     - 59.4%
     - 64.8%
     - 64.9%
   * - Vt mix RVT / LVT / SLVT
     - 98.9 / 0.5 / 0.6%
     - 94.1 / 3.2 / 2.7%
     - 82.5 / 16.9 / 0.6%
     - 82.1 / 17.0 / 1.0%

Placement-3 removed the buffers and left the nets to ``repair_design`` after
placement, which repaired the high-fanout nets as chains of one load group
after another. Its worst paths show it:

::

     6    6.3   31.1   36.8  120.4 ^ u_sched/u_excess/wire6584/Y (BUFx3_ASAP7_75t_L)
     6    5.4   27.0   34.2  154.5 ^ u_sched/u_excess/load_slew6583/Y (BUFx3_ASAP7_75t_L)
     ...
     6    5.7   27.7   32.9  313.1 ^ u_sched/u_excess/load_slew6578/Y (BUFx3_ASAP7_75t_L)

seven buffers in series after ``rot_turn[2]`` (230 ps), and ``repair_timing``
stopped at -49.0 ps with RSZ-0062 on 882 endpoints. Placement-4 buffered the
nets by gain before placement (``repair_design -pre_placement``), and
met the clock at placement, for 5.4 points more utilization. Placement-5
added timing-driven global placement to placement-4; its virtual repair
rounds were slow, and it was stopped before it finished, unjudged.
Placement-6 is placement-4 with the raised wire capacitance of
correlation-1, and is the database that went on to the clock trees. The
first three ran in scratch folders with four threads, placement-6 in the
flow with eight.

Still open: the pre-placement buffering adds about 2,500 um\ :sup:`2`
(27,502 buffers in 29,476 nets), more than ABC's buffers did.
