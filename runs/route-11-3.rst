=====================================================================
Release 1.1, attempt 3: scan chains restitched after the tree, route-11-3
=====================================================================

Attempt 2 (route-11-2) showed that release 1.1's placed database can route,
and that the clock-tree stage is what overflows it: about 15,000 hold
buffers on scan inputs, legalized in a core at 74%. Attempt 3 adds one stage
to the clock-tree step, ``flow/scan_reorder.tcl``: after the tree is built
and balanced, and before its timing repair, each scan chain is stitched again
among its own flip-flops so that neighbours share as much of the clock path
as the wire allows (first and last flip-flop, length, lockup latches and
synchronizer pairs kept; the stage stops on any change of these and was seen
to fail on a record with one chain's length changed and on a chain with one
scan input cut). Two runs, eight threads each, side by side, on the RTL of
``fe96bcb``:

- attempt 3, the line's flow (release 1.0's placement settings) with the
  restitching (``4048c56``'s flow);
- attempt 3b, the same with attempt 2's routability-driven global placement.

.. list-table:: After the clock trees, estimated parasitics
   :header-rows: 1

   * - figure
     - route-11-1
     - attempt 3
     - attempt 3b
   * - scan inputs under 15 ps of hold slack at FF, stitched / restitched
     - \-
     - 7,631 / 1,328
     - 7,746 / 1,523
   * - scan wire, stitched / restitched
     - \-
     - 40,194 / 51,129 um
     - 39,966 / 51,965 um
   * - endpoints with hold misses before the repair
     - 8,328
     - 2,040
     - \-
   * - hold repair: largest move in legalization
     - 17.0 um
     - 9.5 um
     - 22.3 um
   * - cells after the clock trees
     - 210,275
     - 200,081
     - 201,096
   * - setup at SS, TNS; hold at FF
     - -35.5 ps, -76.1 ps; -7.3 ps
     - -2.0 ps, -9.1 ps; +3.6 ps
     - -32.9 ps, -1,353.4 ps; +11.9 ps

The restitching took 65 and 69 s. In attempt 3 the clock-tree stage now
ends with setup and hold as close to met as release 1.0's did at that stage
(-1.0 ps, +7.3 ps).

Global routing after the clock trees
====================================

Attempt 3: overflow 329 (M4 121, M6 103, M2 26) after all 30 extra
iterations, 1,687,254 um of wire, usage 39.7%, against 1,503 and
1,742,965 um in route-11-1. What is left lies in the same band as before,
x = 100 to 140 um over the full height.
With congestion allowed (a change of that run's global-route stage only,
not of the line's flow, which stops on any overflow; the fresh second global
route was also left out to save time), the estimate on those routes read
setup -820.9 ps (TNS -321,399 ps) and hold -104.5 ps, so the overflowed
routes detour far. That run was stopped in its repair on the routes, since
attempt 3b routed.

Attempt 3b: overflow 0 after all 30 extra iterations (29 min 41 s),
1,754,062 um of wire, usage 41.8% (M2 68.0%, M4 52.9%, M6 33.1%); the first
attempt whose clock-tree database routes globally. Its estimate on the
routes read setup -425.7 ps (TNS -58,692.8 ps) and hold -103.0 ps, against
-32.9 ps and +11.9 ps after the clock trees (release 1.0 read -56.5 ps and
+6.3 ps at this point and repaired to +15.2 ps and +14.0 ps). The routes
that remove the last overflow detour, and the hold miss says that clock
nets are among them; the paths were not read at the time of this record.
The stage's electrical repair on the routes (683 buffers in 484 nets, 124
cells resized, a legalization that moved cells by up to 24.8 um) was
followed by an incremental global route that had not ended after more than
80 minutes, when the session stopped the run (13:08); the repair of timing
on the routes, the fresh global route and detailed routing were not reached.
