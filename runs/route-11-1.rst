========================================================
Release 1.1's clock trees and global routing, route-11-1
========================================================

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
cost setup and left hold short. Global routing then ran all 30 of its extra
iterations (release 1.0 needed 3) and stopped with congestion after 41
minutes of pin access and routing (the whole stage 71 min 46 s)::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              643200        404529           62.89%             2 /  0 / 271
  M3             1290995        697250           54.01%             1 /  1 / 39
  M4             1091235        575022           52.69%             3 /  1 / 586
  M5             1055309        293725           27.83%             1 /  2 / 109
  M6              790235        231216           29.26%             2 /  1 / 433
  M7              800993        100385           12.53%             1 /  2 / 65
  Total          5671967       2302127           40.59%            10 /  7 / 1503
  [INFO GRT-0018] Total wirelength: 1742965 um
  [ERROR GRT-0116] Global routing finished with congestion.

.. list-table:: Global routing
   :header-rows: 1

   * - figure
     - release 1.0 (rebuild-1)
     - release 1.1, fe96bcb
   * - usage of the routing resources
     - 26.0%
     - 40.6%
   * - total overflow
     - 0
     - 1,503 (586 on M4, 433 on M6)
   * - wirelength
     - 1,143,927 um
     - 1,742,965 um

The wirelength grew by 52% for 15% more cells, so the new logic is not only
larger but more widely connected: the outside columns and the scheduler's
queue view run across the solver and between the generators and the
scheduler. The congestion map and the layout of the overflow were not read
in this session.

This run is the first placement-and-routing trial of release 1.1, not one of
its closure attempts: the flow's settings are release 1.0's, chosen for a
core at 65% after placement. What it shows is that the netlist must shrink
further or the hold repair and the routing must be given room before a
routed attempt is worth running. Detailed routing was not started.
