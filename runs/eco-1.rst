=========================================
An ECO stage that keeps its wires, eco-1
=========================================

The ECO stage of signoff-1 routed every signal net again, clock nets
included, so its repair did not survive and the clock gates' leaf arrivals
moved up to 72 ps apart. This run tried the stage that ``flow/eco.tcl`` now
holds on signoff-1's routed database (``5_route.odb`` and its extraction), in
a scratch folder with four threads. The repair and the routing ran as two
sessions, with the repaired database saved between them; the figures below
come from those two sessions.

What the stage does
===================

* A resized cell whose new master has the same outline and pin shapes (a Vt
  swap) stays where it is and its nets keep their wires (89 cells).
* New cells and cells of another footprint (740) are legalized with one free
  site on each side while every other cell is locked; the largest move was
  5.8 um.
* Only the nets whose pins changed or that touch a legalized cell (1,470)
  lose their wires. They get new guides from the global router, which routes
  only nets without wires, and the detailed router follows.
* The stage stops if detailed routing stops, reports a pin without access,
  gives no violation count, or leaves a changed net unrouted. With no change
  from the repair it writes the database unchanged.

DRT-1231
========

The earlier attempt at routing only the changed nets stopped with::

  [ERROR DRT-1231] Pin u_delay/ring/g_row\[17\].stored\[16\]$_DFF_P_/D does not have access point

The flop sits at x = 20.790 um, and its D pin is an M2 shape 0.284 to 0.436
um from the cell's left edge. Without padding the legalizer put the new hold
buffer ``hold13992`` at x = 20.520 to 20.790 um, against that side, and took
the 0.27 um gap that the pin's access used. With one site of padding the gap
stays, and DRT-1231 did not recur. A run without padding, to show the
failure again, was not made.

Results
=======

.. list-table:: func constraints, SS setup and FF hold
   :header-rows: 1

   * - step
     - setup WNS
     - setup TNS
     - hold WNS
   * - routed, extracted
     - -151.5 ps
     - -21,176.6 ps
     - +1.9 ps
   * - repaired, estimated
     - +0.1 ps
     - 0
     - +15.0 ps
   * - ECO routed, extracted
     - -391.8 ps
     - -39,491.6 ps
     - +12.1 ps

Detailed routing converged (violations by pass 12,907, 1,048, 518, 40, 8,
8, 0) and left no DRC marker. Of the unchanged nets, the router's later
passes changed the wires of 561, 13 of them clock nets. The run took 67
minutes at 25.1 GB, most of it in pin access (18 minutes) and detailed
routing (40 minutes), so it is no faster than routing every net again.

Setup got worse because the global router takes the kept wires as
blockages and sent some changed nets on long detours through the crowded
solver rows: 17 nets grew by more than 20 fF, and ``u_solver/_11301_`` went
from 23.6 to 78.1 fF on a 420.7 um guide for a 64.9 um bounding box. One net
that the repair merged (``u_solver/net10322``, 3 to 12 pins) went from 11.0
to 69.5 fF. Removing the layer adjustments did not change the detours.
``global_route -infinite_cap`` gave shorter guides (110.6 um for
``_11301_``), but its first detailed routing pass had 18,960 violations,
and that run was stopped unjudged.

The flow takes this stage as its ECO, because it keeps the clock wires and
the repair's untouched nets and has a guard on pin access, and relies on the
global-route stage (``flow/global_route.tcl``) to leave few endpoints for it.
Still open: the detours of changed nets in crowded rows, and the count of
repaired instances (681 more after the repair than before) that the
repair's own summary lines do not add up to.
