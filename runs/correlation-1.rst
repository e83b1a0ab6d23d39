===============================================
Parasitic estimates against extraction, corr-1
===============================================

The signoff-1 flow repaired to -61.4 ps of setup at SS on its global routes,
and the extraction of the same netlist after detailed routing read -151.5 ps.
This run measured where the estimates fall short. On ``5_1_global_route.odb``
of signoff-1 (the netlist that was routed), one OpenROAD session at four
threads wrote the placement estimate and a fresh global route's estimate as
SPEF (``estimate_parasitics -spef_file``), and timed each, and then the
extracted ``5_route.spef`` of the same database. A short script compared the
three SPEF files net by net: total capacitance, and the sum of each net's
resistances.

Slack at SS and FF with each set of parasitics (5% OCV, propagated clocks):

.. list-table::
   :header-rows: 1

   * - parasitics
     - setup WNS at SS
     - setup TNS
     - hold WNS at FF
   * - placement estimate
     - -7.4 ps
     - -7.4 ps
     - -8.4 ps
   * - fresh global route
     - -129.5 ps
     - -935 ps
     - -20.5 ps
   * - extraction of the routed database
     - -151.5 ps
     - -21,177 ps
     - +1.9 ps

The stage itself had read -61.4 ps on routes that incremental global routing
had updated after each repair. A fresh global route of the same netlist read
-129.5 ps, so part of the gap lies in the incremental routes.

Extracted over estimated, summed over the nets of each size (by estimated
capacitance), 161,894 nets:

.. list-table::
   :header-rows: 1

   * - nets
     - placement: capacitance
     - placement: resistance
     - global route: capacitance
     - global route: resistance
   * - 0.5 to 2 fF
     - 0.99
     - 1.63
     - 0.76
     - 0.79
   * - 2 to 5 fF
     - 1.07
     - 1.44
     - 0.85
     - 0.83
   * - 5 to 10 fF
     - 1.16
     - 1.09
     - 1.03
     - 0.95
   * - 10 to 20 fF
     - 1.24
     - 1.01
     - 1.08
     - 1.00
   * - over 20 fF
     - 1.36
     - 0.94
     - 1.17 (median 1.21)
     - 1.01

Short nets are overestimated and cost little. The long nets, which carry the
critical paths (the solver's select wires into the rotation unit among them),
have 8 to 21% more capacitance after extraction than their global routes
estimated, and 24 to 36% more than placement estimated, while resistance
agrees within about 5%. Among the 29 endpoints that missed in both the global
route and the extracted timing, the extracted slack was 37 ps worse in the
median (10th percentile 86 ps worse).

Fix
===

From this run on, ``flow/load.tcl`` raises the capacitance of every routing
layer (M2 to M7) by 15% over the platform's values for global-route
estimates, and the placement estimate's signal wire capacitance by 25%, with
resistance unchanged. The margins are on the capacitance because that is
where the gap is, and they are set near the middle of the long nets' range.
The correlation after the change is measured again on the next routed
database (route-2).

After the change
================

The same measurement on route-3 (``5_1_global_route.odb`` of signoff-2 and
the extraction of its detailed route), with the raised estimates of
``flow/load.tcl``:

.. list-table::
   :header-rows: 1

   * - parasitics
     - setup WNS at SS
     - setup TNS
     - hold WNS at FF
   * - fresh global route
     - -35.3 ps
     - -164 ps
     - +7.8 ps
   * - extraction of the routed database
     - -30.0 ps
     - -89.7 ps
     - +4.8 ps

.. list-table:: extracted over estimated, by estimated net capacitance
   :header-rows: 1

   * - nets
     - placement: capacitance
     - global route: capacitance
     - global route: resistance
   * - 5 to 10 fF
     - 0.86
     - 0.83
     - 0.91
   * - 10 to 20 fF
     - 0.86
     - 0.77
     - 0.83
   * - over 20 fF
     - 0.93
     - 0.94
     - 1.01

The global route now reads 5 ps worse than extraction at the worst endpoint
instead of 22 ps better, and the long nets' capacitance is overestimated by
about 6%, so the margins err on the safe side. Hold at FF reads 3 ps better
on the global routes than extracted.
