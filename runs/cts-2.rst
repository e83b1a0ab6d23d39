=====================================
Clock trees on placement-6, cts-2
=====================================

The clock tree stage of the closure flow (commit ``af507df``) on
placement-6, with eight threads, and beside it a variant of the tree build
on a copy of the same database with four threads. Both use the LVT buffers
of signoff-1 and the macro and clock-gate balancing of ``flow/cts.tcl``.
Figures are estimates on placement parasitics, M5 for the clock wires, with
the wire capacitance of correlation-1.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-1
     - cts-2 (flow)
     - cts-2 variant
   * - tree build
     - clusters of 20, diameter 50 um
     - clusters chosen by the builder (30, 50 um)
     - clusters of 30, diameter 60 um, no dummy loads
   * - leaf buffers of the register tree, path depth
     - 1,683 sinks after clustering
     - 1,766, depth 7 to 8
     - 593, depth 8
   * - ``clk_dsp`` latency at SS, min to max (skew)
     - 400.9 to 515.8 ps
     - 454.5 to 577.4 ps (122.8)
     - 457.8 to 583.3 ps (125.5)
   * - ``clk_dsp`` mean arrival at SS, after the SDC is read again
     - 444.9 ps
     - 505.8 ps
     - 509.9 ps
   * - gated registers against free ones, SS
     - +18.5 ps
     - +19.5 ps
     - +23.2 ps
   * - port registers from the mean arrival (limit 30 ps)
     - 11.3 ps
     - 17.9 ps
     - 17.5 ps

Larger clusters took away two thirds of the leaf buffers and none of the
insertion: the register tree's average sink wire is 213 to 217 um long in
both, because the clock enters at the west edge and the register tree spans
the whole 407 um core. The variant was stopped after the tree build, and
the flow kept the builder's own clustering.

Insertion grew by about 60 ps over signoff-1. The clock wire estimate uses
M5's values, which correlation-1 raised by 15% in capacitance, and the
placement is 6.6 points denser; how much each contributes was not measured.
The reset input's bound, whose 350 ps budget counts from the mean arrival,
kept +16.6 ps at this stage (signoff-1: +98.0 ps).

Repair after the tree: setup at SS from -190.5 ps (1,672 endpoints) to
-0.1 ps, and 9,320 hold buffers (+2.6% area; signoff-1: 6,367) for +10.7 ps
at FF.

Still open: insertion and skew are larger than signoff-1's; a trunk on the
upper layers from a root at the core's centre was not tried.
