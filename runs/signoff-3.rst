==========================================
Release run of the closure flow, signoff-3
==========================================

``make signoff SIGNOFF_ARGS=--record`` from an empty build folder on a new
machine, with the flow of commit ``7a3748f`` and eight threads. The earlier
build folders were lost with the old machine.

Placement through detailed routing
==================================

Every stage up to the routed database repeated signoff-2 (placement-7,
cts-3, route-3) to the picosecond: placement -37.0 / -39.2 ps and +10.1 ps
of hold with 166,059 cells at 64.9%, clock trees -3.0 / -4.2 ps and +14.1 ps,
the global routes -72.4, -48.1 (fresh) and -5.9 ps, and detailed routing
with the same violation counts in each pass (39,754, 7,043, 5,318, 218, 9,
0). Detailed routing took 90.5 minutes this time against 42.6, with seven
more threads of other runs on the machine. After extraction the routed
database reads -30.0 ps of setup at SS (TNS -89.7 ps, 7 endpoints) and
+4.8 ps of hold at FF, as route-3 did.

ECO (eco-4)
===========

The ECO stage of ``7a3748f`` made the same repair as eco-3: four buffers on
long solver wires for slew (``wire40586`` to ``wire40589``, BUFx24 and
BUFx16f) and six Vt swaps to SLVT (three ``OR5x1``, one ``AO22x1``, two
gain buffers), with no hold buffer. It estimated +2.2 ps of setup and
+4.8 ps of hold, placed 4 cells and changed 8 nets.

Detailed routing of those nets stopped in its first pass:

.. code-block:: none

   [ERROR DRT-1231] Pin u_solver/rotation_unit/lane_u\[2\]\[118\]$_DFF_P_/SE does not have access point
   routing again with the nets of u_solver/rotation_unit/lane_u\[2\]\[118\]$_DFF_P_
   [ERROR DRT-1231] Pin u_solver/g_set\[1\].g_row\[3\].gram_q\[55\]$_DFFE_PP_/SE does not have access point
   [ERROR DRT-1231] Pin u_solver/g_set\[5\].g_row\[2\].rhs_q\[37\]$_DFFE_PP_/SE does not have access point
   routing again with the nets of u_solver/g_set\[1\].g_row\[3\].gram_q\[55\]$_DFFE_PP_

The first pin is the one that stopped eco-2, 110 um from the nearest new
cell, so no new cell took its access. Once its nets were routed again the
router passed it and stopped on the scan enable pins of two other flops,
with 316 violations open. Every stopped pin is the ``SE`` pin of a scan flop,
and none is on a net that the repair changed. The likely cause, from these
lines and not proven: pin access in the ECO is computed with every kept wire
in place, the small ``SE`` pins of the densely placed scan flops then have no
free access point, and when a later pass rips up a neighbouring scan enable
net at a violation it cannot be routed again. Routing the nets of one
stopped instance at a time chases the next pin, so the stage's retry (three
times at most) is not a fix.
