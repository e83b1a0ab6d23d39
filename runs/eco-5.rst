=====================================================
ECO routing of every signal net, eco-5
=====================================================

The ECO stage was run on signoff-3's routed database (route-3,
``5_route.odb`` and ``5_route.spef`` of the flow of ``7a3748f``) in a copy of
that build folder, with four threads. Its repair was the same as in eco-4:
four buffers on long solver select nets and six Vt swaps, 4 cells placed and
8 nets changed, +2.2 ps of setup and +4.8 ps of hold on estimates.

DRT-1231 without the repair
===========================

A session read ``5_route.odb``, changed no cell, destroyed the wires of two
of the select nets that the repair changes (``u_solver/net1925`` and
``u_solver/net880``), routed them globally with the stage's layer
adjustments and ran ``detailed_route`` as the stage does. Pin access took 46
minutes and found an access point for every pin. The first pass then stopped
on the pin that stopped eco-2 and eco-4:

.. code-block:: none

   [INFO GRT-0014] Routed nets: 2
   #stdCellPinNoAp        = 0
   [INFO DRT-0195] Start 0th optimization iteration.
   [ERROR DRT-1231] Pin u_solver/rotation_unit/lane_u\[2\]\[118\]$_DFF_P_/SE does not have access point

The failure therefore comes from detailed routing among the kept wires of
this database, and not from the cells or nets of the repair. In the router's
source the message is given by a routing worker that takes up a pin, here
through the kept wire of the pin's net inside the worker's box, when none of
the pin's access points found in this session lies inside that box. The
``SE`` pin of ``SDFHx1`` is an M2 bar 1.02 um long, the longest input pin of
the cell, and a gcell line crosses each of the three pins that stopped eco-4
(x = 28.500 um on ``lane_u[2][118]``, whose pin runs from 27.913 to
28.952 um). A kept wire that meets such a pin on one side of a worker's edge
while its access points lie on the other side fits every stop seen so far.
This was read from the source and the geometry and was not traced in the
router. Routing one stopped instance's nets again only moves the stop to the
next such pin, as eco-4 showed.

The change
==========

``flow/eco.tcl`` keeps the repair, the legalization and the list of changed
nets as before. Then:

* every untouched signal net must still have its global guides in the
  database, or the stage stops (``5_route.odb`` holds guides and a wire for
  each of its 180,720 signal nets with two or more pins),
* every signal net loses its wires, except the 2,956 clock nets, which keep
  theirs unless the repair changed them,
* only the changed nets are routed globally, after the other signal wires are
  gone, so that their guides take no detour (8 nets, 1,023 um against
  1,098 um in eco-4),
* the whole block is routed in detail along the guides, once, without the
  retry loop of eco-4.

If the router stops with DRT-1231 all the same, the clock nets lose their
wires too and the block is routed once more along the same guides. This
fallback was added after the run below and has not yet run.

The stage stops if the router stops, reports a pin without access, gives no
violation count or leaves any violation, or if any net is left without wires.
It reports the number of nets routed again and how many of the kept clock
nets had their wires changed by the router. The guide check was seen to fail
on ``4_cts.odb``, which has no guides (179,528 nets without).

Run
===

``make THREADS=4 eco`` ran only the ECO stage. The first pass of detailed
routing went past the point where eco-2, eco-4 and the session above stopped,
without DRT-1231, and its violation counts followed those of route-3's first
pass of the whole block:

.. list-table:: first detailed routing pass, violations open
   :header-rows: 1

   * - progress
     - route-3 (8 threads)
     - eco-5 (4 threads)
   * - 10%, 20%
     - 0, 0
     - 0, 0
   * - 30%
     - 7,342
     - 9,053
   * - 60%
     - 14,952
     - 17,456
   * - end of pass
     - 39,754 (0 after five more passes)
     - not reached

The run was stopped by hand at 70% of the first pass, 32 minutes into
the pass and 78 minutes after the stage started, because another
detailed routing run had started on the machine and the two would not have
fitted in its 47 GB (eco-5 held 24.1 GB). The stage therefore did not write
``5_eco.odb``.

.. list-table:: func constraints, SS setup and FF hold
   :header-rows: 1

   * - step
     - setup WNS
     - setup TNS
     - hold WNS
   * - routed, extracted
     - -30.0 ps
     - -89.7 ps
     - +4.8 ps
   * - repaired, estimated
     - +2.2 ps
     - 0
     - +4.8 ps
   * - ECO routed, extracted
     - not reached
     - not reached
     - not reached

Pin access took 29 minutes at four threads (1 h 57 min of CPU time).

Not run
=======

Detailed routing to the end, the extraction after the ECO, and with them the
setup, hold and violation figures after the ECO, the number of clock wires
that the router changes, the run time of the whole stage, and the final stage
and sign-off on its result. Whether the kept clock wires cause a DRT-1231 in
a later pass is not known. The checks on violations left and on open nets
have not yet been seen to fail. A whole run needs about 25 GB free for as
long as detailed routing lasts.
