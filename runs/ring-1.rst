=====================================================
Slot ring placed in the spine, ring-1
=====================================================

The flow of ``7a3748f`` with the change of ``ring-1.patch`` (not on the main line), from the floorplan through the clock trees,
with three threads, on the synthesis of ``7a3748f`` (equal inputs), and the
first global route of the next stage. It is
compared with placement-7 and route-3 of signoff-2, which a run of
``7a3748f``'s flow reproduced to the picosecond at placement and at the
first global route.

The cells
=========

The blue cells 16 to 50 um from the west side in ``placed.png`` and
``routed.png`` (signoff-1) are the slot ring ``u_delay/ring``, which
placement-3 counted there. ``scripts/layout_picture.py`` gives ``u_delay``
and the generators two blues that look alike at low density. No generator
cell lies west of 186 um in either placement measured here.

In placement-7 the ring has moved east of that strip but is still far from
its unit:

.. list-table:: ``u_delay/ring`` after placement with repair
   :header-rows: 1

   * - figure
     - placement-7
     - ring-1
   * - cells
     - 6,699
     - 6,695
   * - area
     - 1,300.5 um\ :sup:`2`
     - 1,299.1 um\ :sup:`2`
   * - centroid
     - (105.5, 83.5) um
     - (338.4, 72.4) um
   * - cells inside the spine (313.25 to 370.37 um)
     - none (all but nine between 50 and 155 um)
     - all

The cells are 2,245 scan flops (32 rows of 64 bits and the pointers), 33
clock gates, the read multiplexer (1,005 ``OAI22x1``, 302 ``OR4x1`` and
smaller gates) and 2,334 ``BUFx2`` that buffer the row bus before placement.
In placement-7 the strip from 16 to 50 um holds 2,198 um\ :sup:`2` of the
solver's rotation unit and the scheduler's excess lanes (``u_sched/u_excess``,
2,378 um\ :sup:`2` in all, centred at x = 69 um).

Cause
=====

Apart from its internal nets, the ring has five signal nets to the rest of
the spine (``acc_valid`` and ``acc_ant`` in, ``ring_valid`` and ``ring_ant``
out, ``held_restart``), the eleven bits of ``ring_delay`` from its copy
register in ``u_delay``, the reset, and two nets that span the die:
``clk_dsp`` (166 of its pins) and ``scan_en`` (2,278 of its 23,305 pins, with
the port on the west edge). The copy register takes ``cfg_delay`` from the
register block.

The placer spreads all cells at one density, 0.70 here (the target of 0.62
is below what the free area allows, GPL-0302). Placement-7 has 4,476
um\ :sup:`2` of generator logic east of 274 um, 1,671 um\ :sup:`2` of it in
the spine, and 1,063 um\ :sup:`2` of the scheduler in the first pair's
region, so the spine was full. The ring, with so few nets outside, is what
gave way, and it lies beside the register block (centred at x = 104 um,
not at the west end where the floorplan puts it), to which ``cfg_delay``
ties it.

Taking the eleven ``cfg_delay`` nets out of the global placer's wirelength
(a scratch change, not kept) left the ring beside the registers, centred at
x = 88 um. No one connection pulls the ring west, and nothing holds it in
the spine, so the fix is a region.

Fix
===

``flow/global_place.tcl`` fences the spine's own cells (``u_input``,
``u_delay`` with the ring, ``u_combine``), the top-level buffers and tie
cells that serve only them, and the two delay-line macros into the spine's
region for global placement, and takes the fence out again before
legalization. The delay-line macros join the group because the placer of a
group keeps clear only of that group's fixed cells.

.. code-block:: none

   spine fence 313.25 .. 370.37 um: 11538 cells
   [INFO GPL-0015] Region area:                  5489.605 um^2
   [INFO GPL-0019] Utilization:                    58.813 %
   [INFO GPL-0023] Placement target density:       0.7100   (top level)
   [INFO GPL-0023] Placement target density:       0.6200   (spine)

The fence of route-2 held the ring alone in two columns of 21 um beside the
sample channel (2,115 um\ :sup:`2`) through every stage, and its global
route overflowed on the horizontal layers there. This one spans the whole
spine with the channel, keeps the spine's cells at 0.62 against 0.71 for the
rest, and binds only the global placer, so that the buffers of repair and of
the clock tree are placed freely. The generators now fill their own regions
and spread 939 um\ :sup:`2` into the scheduler's, and the register block
moved to x = 213 um.

Results
=======

.. list-table:: placement with repair, estimated parasitics, SS setup and FF hold
   :header-rows: 1

   * - figure
     - placement-7
     - ring-1
   * - setup WNS before ``repair_timing``
     - -459.6 ps (1,741 endpoints)
     - -381.6 ps (4,223 endpoints)
   * - setup WNS / TNS after repair
     - -37.0 / -39.2 ps
     - -14.7 / -484.5 ps
   * - failing endpoints after repair
     - 5
     - 111 (94 in the solver)
   * - hold WNS at FF
     - +10.1 ps
     - +10.0 ps
   * - cells, utilization
     - 166,059, 64.9%
     - 166,129, 64.9%
   * - Vt mix RVT / LVT / SLVT
     - 82.3 / 17.0 / 0.7%
     - 81.4 / 16.9 / 1.7%

.. code-block:: none

          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -381.576 |   -67663.3 |  -352833.3 |   4223 | u_solver/g_set\[5\].g_row\[1\].rhs_q\[36\]$_DFFE_PP_/D
      final |      26 |    2910 |      141 |      9 |    89 |    +0.1% |  -14.678 |     -896.6 |     -442.2 |     94 | u_solver/rotation_unit/vector_x\[1\]\[139\]$_DFF_P_/D
   setup at slow: WNS -14.7 ps, TNS -484.5 ps
   setup misses in u_solver         94 endpoints, worst -14.7 ps

The added misses are in the solver, which is packed more tightly into its
own region than before (1,533 um\ :sup:`2` more of it lies west of 186 um).

.. list-table:: standard-cell area in the spine's region (313 to 370 um), um\ :sup:`2`
   :header-rows: 1

   * - unit
     - placement-7
     - ring-1
   * - slot ring
     - 0
     - 1,299
   * - rest of the spine (``u_input``, ``u_delay``, ``u_combine``)
     - 405
     - 699
   * - generators
     - 1,671
     - 35

``ring-1.png`` shows the placement.

Clock trees
===========

.. list-table:: after the tree, estimated parasitics
   :header-rows: 1

   * - figure
     - cts-3
     - ring-1
   * - ``clk_dsp`` latency at SS, min to max (skew)
     - 433.8 to 571.1 ps (137.3)
     - 438.0 to 566.6 ps (128.6)
   * - ``clk_dsp`` mean arrival at SS / FF
     - 491.3 / 296.0 ps
     - 492.3 / 304.9 ps
   * - gated registers against free ones, SS
     - +21.4 ps
     - +17.5 ps
   * - port registers from the mean arrival (limit 30 ps)
     - 27.4 ps
     - 21.7 ps
   * - setup WNS before repair
     - -119.4 ps (1,115 endpoints)
     - -176.5 ps (1,749 endpoints)
   * - setup WNS / TNS after repair
     - -3.0 / -4.2 ps
     - -1.8 / -1.9 ps
   * - hold buffers, hold WNS at FF
     - 554, +14.1 ps
     - 1,978, -0.6 ps

The hold repair started from 6,901 endpoints (cts-3: 7,064) and stopped
short of its margin on the input register of the antenna bit:

.. code-block:: none

       final |       4 |    1978 |            0 |    +2.8% |  -0.775 |  -0.775 | u_input.acc_ant$_DFF_P_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Global route
============

The first global route of ``flow/global_route.tcl`` ended without overflow
after one extra round (route-3 needed two), after 56 minutes of pin access
with three threads:

.. code-block:: none

   M2              659220        366889           55.66%             0 /  0 /  0
   M4             1092565        414522           37.94%             0 /  0 /  0
   M6              790235        131915           16.69%             0 /  0 /  0
   Total          5690656       1568784           27.57%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1197813 um
   global route: setup at slow WNS -49.5 ps, TNS -8020.8 ps, hold at fast WNS -10.5 ps

.. list-table:: first global route, SS setup and FF hold
   :header-rows: 1

   * - figure
     - route-3
     - ring-1
   * - overflow, extra rounds
     - 0, two
     - 0, one
   * - usage of the derated resources
     - 27.05%
     - 27.57%
   * - wirelength
     - 1,179,865 um
     - 1,197,813 um
   * - setup WNS / TNS
     - -72.4 / -10,185 ps
     - -49.5 / -8,021 ps
   * - hold WNS
     - -16.1 ps
     - -10.5 ps

The spine's horizontal layers carry the ring without the overflow of
route-2. The repairs on the global routes and the fresh global route that
follow in the same stage were stopped before they finished, to free the
cores for signoff-3, so the stage's final figures (route-3: -5.9 ps setup, +13.1 ps hold) are not
compared.

Not run
=======

The repairs on the global routes did not finish, and detailed
routing, extraction, the ECO round and sign-off were not run on this
placement, nor ``signoff run --early``. CI's floorplan and chain check
(``make check_floorplan``) passed on the stitched database.
The scheduler's excess lanes still lie in the solver's region at the west
end, and the register block lies outside its region in both placements.
