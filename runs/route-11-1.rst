==================================================
Release 1.1's clock trees and global routing, route-11-1
==================================================

The placed database of size-2 (``fe96bcb``, 74.1% of the core) went on
through the clock-tree stage and into global routing with the flow of
release 1.0 unchanged (``make global_route``, eight threads), to see where
the denser netlist departs from release 1.0.

.. list-table:: After the clock trees, estimated parasitics
   :header-rows: 1

   * - figure
     - release 1.0 (rebuild-1)
     - release 1.1, fe96bcb
   * - cells
     - 181,809
     - 210,275
   * - setup at SS
     - -1.0 ps
     - -35.5 ps, TNS -76.1 ps
   * - hold at FF
     - +7.3 ps
     - -7.3 ps
   * - clock latency at SS, shortest and longest sink
     - \-
     - 421.1 and 550.5 ps

Lines of the log::

  total displacement      38892.8 u
  max displacement           17.0 u
  delta HPWL                    5 %
  setup at slow: WNS -35.5 ps, TNS -76.1 ps
  hold at fast: WNS -7.3 ps

The hold repair inserted about 13,000 cells, and legalizing them in the
denser core moved cells by up to 17 um and lengthened the wires by 5%, which
cost setup and left hold short. Global routing started its extra iterations
to remove overflow and was still in them, at iteration 23 of 30 and about
two minutes an iteration, 41 minutes after the stage began, when it had to
be left unfinished; release 1.0 needed 3 such iterations. Its overflow,
congestion map and final timing were therefore not read.

This run is the first placement-and-routing trial of release 1.1, not one of
its closure attempts: the flow's settings are release 1.0's, chosen for a
core at 65% after placement. What it shows is that the netlist must shrink
further or the hold repair and the routing must be given room before a
routed attempt is worth running. Detailed routing was not started.
