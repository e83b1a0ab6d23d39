===================================================================
Release 1.1, attempt 2: routability-driven placement, route-11-2
===================================================================

The first trial of release 1.1 (route-11-1, release 1.0's settings) ended
global routing with an overflow of 1,503. This record reads why, then runs
the first closure attempt: global placement in its routability mode. Both
runs are on the RTL of ``fe96bcb`` (the RTL of this line), eight threads.

What route-11-1 showed
======================

Congestion map. The global router's report of route-11-1
(``5_1_congestion.rpt``, 1,026 congested cells of the routing grid) was
binned in 20 um columns. Every overflow lies on the horizontal layers (M2,
M4, M6) and in one band, x = 100 to 170 um, over the full height of the
core; the rest of the core has none. Of the nets crossing the congested
cells, 74% are the solver's own (half of them buffers from its repair), 8%
top-level nets, 6% clock nets and 4% the slot ring's. Cell density in that
band (cell area over 20 x 24 um bins of the placed DEF) is 55 to 69%, no
higher than west of it (up to 72%), so the demand comes from wires, not
from crowding.

Wire per unit. Half-perimeter wirelength of every net of the placed
databases of release 1.0 (rebuild-1) and of size-2, grouped by the unit that
holds the net:

.. list-table::
   :header-rows: 1

   * - nets of
     - release 1.0, um
     - release 1.1, um
   * - ``u_solver`` (its own level: working sets, reads, selects)
     - 189,389
     - 388,678
   * - generators
     - 70,177
     - 95,353
   * - ``u_sched`` (its own level)
     - 50,550
     - 76,848
   * - top level
     - 56,417
     - 75,686
   * - rotation unit
     - 83,598
     - 48,243
   * - correction
     - 0
     - 21,026
   * - all nets
     - 642,232
     - 889,871

The solver's own level doubles: 51,052 nets against 32,812, at 7.6 um each
against 5.8. Of the wire of the solver's nets and the top level's buffer
nets, traced back to their drivers through the buffers, 57% is
in nets of 2 to 10 loads and 13% in nets of 30 loads or more, so no few
broadcast nets carry the growth; it is the working sets' reads and writes
as a whole. The blue island that size-2 took for generator cells is the
slot ring.

Hold repair. In the clock-tree database of route-11-1 (``4_1_tree.odb``,
before repair), 8,519 endpoints have less than 15 ps of hold slack at FF,
8,093 of them scan inputs; 3,469 scan inputs are below zero. The repair then
added about 15,200 ``BUFx2_ASAP7_75t_R`` (the count of that cell before and
after; the repair's own message reports fewer), and release 1.0's did the
same, 227 to 10,676. Legalizing them moved cells by up to 17 um in
route-11-1 against 7.3 um in release 1.0, lengthened the wire by 5% against
1%, and took setup from about 0 to -35.5 ps. Global routing of size-2's
placed database alone, before any clock tree (same layers and adjustments,
congestion allowed), ended with an overflow of 6 after 30 extra iterations
and 1,574,200 um of wire: most of the overflow of route-11-1 comes with the
clock-tree stage.

Attempt 2: routability-driven global placement
==============================================

Change: ``global_placement -routability_driven``, with the routing layers
and adjustments of the global-route stage set before it, so that the placer
estimates the demand found in the band and spreads the cells under it.
A first try with ``-timing_driven`` as well was stopped after 45 minutes in
its first timing iteration (the resizer rebuffering every net of the 190,000
cell netlist); it is not part of this attempt.

Placement. The placer ran 15 routability iterations; its estimate of the
total routing overflow fell from 443 to 153, and it kept the snapshot of
least congestion (weighted congestion 1.099, target density 0.869); it did
not reach its target. Legalized wire 909,978 um against 838,908 um.

.. list-table::
   :header-rows: 1

   * - figure
     - route-11-1 (1.0's settings)
     - attempt 2 (routability)
   * - after placement: cells, utilization
     - 191,084, 74.1%
     - 191,713, 74.4%
   * - after placement: setup at SS, TNS; hold at FF
     - -5.1 ps, -18.4 ps; +10.0 ps
     - -35.7 ps, -9,442.7 ps; +10.0 ps
   * - global routing of the placed database, before clock trees
     - overflow 6 after 30 extra iterations, 1,574,200 um
     - overflow 0 after 11, 1,616,159 um
   * - after clock trees: setup, TNS; hold
     - -35.5 ps, -76.1 ps; -7.3 ps
     - -105.2 ps, -2,551.5 ps; -1.0 ps
   * - hold repair: largest move in legalization, wire added
     - 17.0 um, 5%
     - 47.4 um, 7%
   * - global routing after the clock trees
     - overflow 1,503, 1,742,965 um, usage 40.6%
     - overflow 11,446 (M4 4,158, M6 3,448, M2 2,610), 1,971,197 um, usage 46.1%

The placed database routes (no overflow where route-11-1's had 6), but the
spreading cost 30 ps of setup, and the hold repair after the clock trees
moved cells by up to 47 um, so global routing after the trees ended worse
than route-11-1 (30 extra iterations; the stage stopped on GRT-0116). The
whole run from global placement took 2 h 46 min. Detailed routing was not
started.

.. image:: placed-11-2.png

The picture (placed DEF of attempt 2) shows the lighter patches inside the
solver where the placer inflated cells.

What it leaves
==============

The placement can be made routable; what the clock-tree stage adds to it
cannot. The hold misses on scan inputs are not skew as such: whether a shift
link misses depends on how far up the clock tree its two flip-flops' clock
paths part, since the derate applies to the unshared part. Links whose
flip-flops share a leaf net never miss; of links parting three levels up or
more, 92% miss the 15 ps margin. The next attempt stitches the chains again
after the tree (``flow/scan_reorder.tcl``): on route-11-1's tree database
that left 1,436 scan inputs under 15 ps instead of 8,093, and hold repair on
a copy added 3,305 buffers (``BUFx2_ASAP7_75t_R`` from 247 to 3,552)
instead of 15,229, for 28% more scan wire (51,473 against 40,194 um).
