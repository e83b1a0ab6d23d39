==================================================================================
Release 1.1: route-12-1 routed and repaired, and route-13-1 with copied clock gates
==================================================================================

Both runs use release 1.1's RTL with the two mends (``9262771``, whose
netlist ``3a26129`` reproduces byte for byte) on eight threads.

route-12-1 to the ECO round
===========================

route-12-1's global-route database (``runs/route-12-1.rst``) was routed in
detail and repaired with the line's flow as it stood at ``3a26129``.
Detailed routing ended with 0 violations in 58 min 43 s (peak 28.4 GB), and
the ECO round, which routes every signal net again along the guides after
its repair, in about 1 h 30 min (peak 33.3 GB), with 0 violations::

   routed, extracted: setup at slow WNS -124.5 ps, TNS -5165.1 ps, hold at fast WNS -16.5 ps
   repaired, estimated: setup at slow WNS -47.3 ps, TNS -101.0 ps, hold at fast WNS 2.1 ps
   eco, extracted: setup at slow WNS -78.5 ps, TNS -876.3 ps, hold at fast WNS 2.5 ps

The repair placed 151 cells and changed 311 nets. The ECO database, timed
again with its SPEF read before the constraints, has 41 endpoints below
zero, all in the solver: 25 of the back-substitution's right-hand-side
registers (``rhs_re_q``, ``rhs_im_q``) and one of its ``update_re``, 14
Gram words (11 of them in row 3) and one ``row_open``. The worst path::

   u_solver/rhs_pick[20]  CLK at 616.8 ps
   gain3410   BUFx24    fanout 21   60.4 fF
   wire41312  BUFx16f   fanout 22   44.6 fF
   _50006_    AO22x1    +217.1 ps   (its input wire)
   _50011_    OR4x1     +113.5 ps
   _50020_    OR3x1      +64.7 ps
   _50067_    OR5x1     +141.3 ps
   rhs_re_q[6]/D        1534.2 ps, required 1455.7 ps, slack -78.5 ps

It is the read multiplexer of the back-substitution: the row select
``rhs_pick`` is broadcast through buffer trees of 21 and 22 loads to AND-OR
terms spread over the band, and the OR tree gathers them back to one
register. Wire, not logic depth, takes most of the cycle.

Clock arrivals on the global routes
===================================

Against the clock-tree stage's estimate, route-12-1's global routes clocked
the registers of the solver's row gates 50 to 117 ps later, and the mean of
all clk_dsp registers 16 ps later (565.2 to 581.6 ps late at SS, derates
included). The 24 row gates each clock 191 to 245 registers spread over
x = 75 to 233 um and y = 2 to 97 um, and all of them sat beside their
enables near (155, 48), so 24 trees started at one point and laid their
long wires over the same crowded area. One root net with its pins within
y = 44 to 49 um was routed through y = 95 um.

The stages after the tree read the SDC right after the database, before any
parasitics, so the port budgets counted from a register that the global
routes clocked 52 ps after the mean (633.4 ps), and the ``rst_dsp_n`` input
was the worst endpoint of the global-route stage (-67.7 ps). Timed with the
constraints read after the extracted parasitics, the same input has +20.2 ps
on the ECO database.

route-13-1
==========

Flow changes, each in a commit of its own:

* ``a6dbb18``, ``248f3fb``: the stages after the tree read the constraints
  once their parasitics are in place (the global-route stage after its
  first routes).
* ``248f3fb``: an electrical repair after the fresh global route; the
  route-12-1 stage had ended with 385 pins over the 320 ps slew limit.
* ``af57c8c``: ``flow/clone_gates.tcl`` gives every clock gate whose
  registers span more than 90 um a copy for each group of nearby registers,
  placed at the group's centre; 32 gates, 212 copies.

The placed database was byte-identical to route-12-1's, so the run starts at
the clock trees.

.. list-table::
   :header-rows: 1

   * - figure
     - route-12-1
     - route-13-1
   * - clock trees: setup at SS, TNS; hold at FF
     - -4.8, -21.7; +8.3 ps
     - -5.1, -20.3; +8.3 ps
   * - hold buffers; delay buffers ahead of the gates; clk_dsp mean arrival at SS
     - 3,170; 62; 486.0 ps
     - 3,134; 268; 499.8 ps
   * - first global route: extra rounds; setup, TNS; hold
     - 16; -291.1, -48,722 ps; -61.3 ps
     - 12; -238.3, -35,174 ps; -33.0 ps
   * - fresh global route: setup, TNS; hold
     - -148.0, -7,468 ps; -70.1 ps
     - -119.1, -9,147 ps; -21.2 ps
   * - end of the global-route stage: setup, TNS; hold; slew pins
     - -95.8, -1,798 ps; -1.0 ps; 385
     - -66.4, -2,369 ps; +3.2 ps; 122
   * - routed, extracted: setup, TNS; hold
     - -124.5, -5,165 ps; -16.5 ps
     - -126.4, -5,313 ps; +1.2 ps
   * - after the ECO round, extracted
     - -78.5, -876 ps; +2.5 ps
     - running when this was written

The global-route stage took 1 h 48 min and detailed routing 1 h 3 min
(peak 26.9 GB, 0 violations). The copies and the constraint reading mended
hold and the reset input: hold went from -16.5 to +1.2 ps on the routed
database, and ``rst_dsp_n`` reads +6.1 ps there. Setup did not move. The
worst paths are the same family as above, from ``rhs_pick`` to the
right-hand-side registers (-126.4, -115.6, -101.6 ps).

What is left
============

The setup loss of release 1.1 after routing comes from the back-
substitution's read multiplexers spread over the band, not from the clock
trees. The copies of the clock gates stay in the flow for their effect on
hold and on the global routes. What can take the read multiplexers' wire out
of one cycle is a change of the RTL or of placement (a register after the
AND-OR terms, which adds a cycle to the solve, or the terms and the
right-hand-side registers held together by a region), neither tried yet.
Release 1.1 is not closed; release 1.0.1 stays the signed-off release.

.. image:: route-13-1.png

The routed database of route-13-1, cells shaded by unit as in the README's picture.
