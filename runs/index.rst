====
Runs
====

Each row is one run of the flow on the full-size design at ``NUM_GEN = 4``.
Slack is at the SS corner for setup and the FF corner for hold, in ps, with
estimated placement parasitics. Area is the standard-cell area in um\ :sup:`2`
without the seven macros (1,713 um\ :sup:`2`). A dash marks a figure that the
stage does not give.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - cells
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - area
     - record
   * - synth-1
     - synthesis
     - 176,475
     - \-
     - \-
     - \-
     - \-
     - \-
     - 23,138
     - ``synthesis-1.rst``
   * - synth-2
     - synthesis
     - 163,803
     - \-
     - \-
     - \-
     - \-
     - \-
     - 20,626
     - ``synthesis-1.rst``
   * - ci-1
     - global placement, commit ``4dac771``
     - 164,022
     - \-
     - \-
     - \-
     - \-
     - \-
     - 20,577
     - ``function-1.rst``
   * - place-1
     - placement with repair
     - 166,301
     - -181.8
     - -891,925
     - +9.6
     - \-
     - \-
     - see record
     - ``placement-1.rst``
   * - ci-2
     - global placement and scan stitching, commit ``d6410ad``
     - 164,530
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``function-2.rst``
   * - place-2
     - placement with repair, RTL of ``f6be289``
     - 146,976
     - 0.0
     - 0
     - +9.9
     - \-
     - \-
     - 21,110
     - ``placement-2.rst``
   * - ci-3
     - global placement and scan stitching, commit ``f6be289``
     - 145,486
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``placement-2.rst``
   * - cts-1
     - clock trees and repair, RTL of ``f6be289``
     - \-
     - -15.3
     - -21.6
     - +13.4
     - \-
     - \-
     - \-
     - ``cts-1.rst``
   * - route-1
     - global route and its repair, RTL of ``f6be289``
     - \-
     - -60.1
     - -820
     - +14.5
     - 0
     - \-
     - \-
     - ``route-1.rst``
   * - ci-5
     - CI on a fresh clone of ``9031654``, 27 minutes, 5 passed
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``function-2.rst``
   * - signoff-1
     - ``make signoff`` from an empty build folder, RTL frozen at ``c32c49f``,
       routed, ECO, GDS and a whole ``signoff run``
     - 164,171 final
     - -148.4
     - -4,269
     - -19.5
     - 0
     - 0
     - 23,350
     - ``signoff-1.rst``
   * - ci-6
     - CI on a fresh clone of ``91d2757``, 26 minutes, 5 passed
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``signoff-1.rst``
   * - correlation-1
     - estimates against extraction on signoff-1's routed netlist
     - \-
     - -129.5 (fresh global route), -151.5 extracted
     - -935, -21,177
     - -20.5, +1.9
     - \-
     - \-
     - \-
     - ``correlation-1.rst``
   * - placement-3
     - placement without synthesis buffers, slot ring fenced
     - 145,411
     - -49.0
     - -19,714
     - +9.8
     - \-
     - \-
     - 21,568
     - ``placement-3.rst``
   * - placement-4
     - as placement-3 with gain buffering before placement
     - 165,778
     - -0.2
     - -0.2
     - +10.1
     - \-
     - \-
     - 23,649
     - ``placement-3.rst``
   * - placement-5
     - as placement-4 with timing-driven global placement, stopped
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``placement-3.rst``
   * - placement-6
     - flow of ``af507df``: placement-4 with the wire capacitance of correlation-1
     - 166,153
     - -1.2
     - -1.7
     - +9.9
     - \-
     - \-
     - 23,725
     - ``placement-3.rst``
   * - cts-2
     - clock trees and repair on placement-6
     - \-
     - -0.1
     - -0.1
     - +10.7
     - \-
     - \-
     - \-
     - ``cts-2.rst``
   * - route-2
     - global route on cts-2, stopped with overflow in the fence
     - \-
     - \-
     - \-
     - \-
     - 3,823
     - \-
     - \-
     - ``route-2.rst``
   * - eco-1
     - ECO of changed nets only, on signoff-1's routed database
     - \-
     - -391.8 extracted
     - -39,492
     - +12.1
     - \-
     - 0
     - \-
     - ``eco-1.rst``
   * - ci-7
     - CI on a fresh clone of ``e20745e``, 30 minutes, 5 passed
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``signoff-2.rst``
   * - placement-7
     - flow of ``e20745e``: placement-6 without the fence, port buffers
     - 166,059
     - -37.0
     - -39.2
     - +10.1
     - \-
     - \-
     - \-
     - ``signoff-2.rst``
   * - cts-3
     - clock trees and repair on placement-7
     - \-
     - -3.0
     - -4.2
     - +14.1
     - \-
     - \-
     - \-
     - ``signoff-2.rst``
   * - route-3
     - global route, repair, fresh route, repair and detailed route on cts-3;
       setup and hold after extraction
     - \-
     - -30.0 extracted
     - -89.7
     - +4.8
     - 0
     - 0
     - \-
     - ``signoff-2.rst``
   * - eco-2
     - ECO stage of ``d15ff15`` on route-3, stopped by DRT-1231 on an
       untouched scan pin after 12.5 minutes of pin access
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``signoff-2.rst``
   * - eco-3
     - ECO stage of ``7a3748f`` on route-3, lost in detailed routing when the
       machine stopped
     - \-
     - +2.2 estimated
     - \-
     - +4.8
     - \-
     - \-
     - \-
     - ``signoff-2.rst``
   * - select-1
     - RTL with the solver's row selects copied for each input word
       (``select-1.patch``), through global route
     - 182,962
     - -1.1 (-20.8 on a fresh route)
     - -1.5 (-638.8)
     - +15.0
     - 0
     - \-
     - \-
     - ``select-1.rst``
   * - ring-1
     - spine fenced for global placement only (``ring-1.patch``), through
       the first global route
     - 166,129 placed
     - -14.7 placed, -49.5 first route
     - -484.5, -8,021
     - +10.0, -10.5
     - 0
     - \-
     - \-
     - ``ring-1.rst``
   * - signoff-3
     - ``make signoff`` from an empty build folder with the flow of
       ``7a3748f``; repeats placement-7, cts-3 and route-3 exactly
     - 182,418 routed
     - -30.0 extracted
     - -89.7
     - +4.8
     - 0
     - 0
     - \-
     - ``signoff-3.rst``
   * - eco-4
     - its ECO stage, stopped by hand after DRT-1231 on three scan enable
       pins in four routing attempts
     - \-
     - +2.2 estimated
     - \-
     - +4.8
     - \-
     - 649 open
     - \-
     - ``signoff-3.rst``
   * - signoff-3r
     - fill, GDS, views and a whole ``signoff run`` on signoff-3's routed
       database without the ECO
     - 182,418 final
     - -30.0
     - -89.7
     - met
     - 0
     - see record
     - 25,545
     - ``signoff-3.rst``
   * - ci-8
     - CI on a fresh clone of ``210eeeb``, 51 minutes beside the sign-off
       run and two other checks, 5 passed
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``signoff-3.rst``
   * - rtl-match-1
     - ``signoff run --only rtl`` on signoff-3's stage databases: passes up
       to global placement, fails from scan stitching on
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``rtl-match-1.rst``
   * - eco-5
     - ECO stage on signoff-3's routed database, every signal net routed
       again along the guides; stopped by hand at 70% of the first pass
       (memory), no DRT-1231 up to there
     - \-
     - +2.2 estimated
     - \-
     - +4.8
     - \-
     - \-
     - \-
     - ``eco-5.rst``
   * - slot-1
     - slot choice copied per row and word (``slot-1.patch``, not on the
       main line), through global routing
     - 183,692 routed globally
     - -6.2 placed, -48.3 fresh route
     - -44.0, -680.2
     - +10.1, +10.0
     - 0
     - \-
     - \-
     - ``slot-1.rst``
   * - ci-9
     - CI on a fresh clone of ``57ef9dd`` with an empty HOME, 46 minutes
       beside the sign-off run, 5 passed
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - signoff-4
     - ``make signoff`` from an empty build folder on ``c0a83a6``; repeats
       select-1 through global routing, then detailed routing
     - \-
     - -44.2 extracted
     - -1,362.7
     - +6.5
     - 0
     - 0
     - \-
     - ``signoff-4.rst``
   * - eco-6
     - its ECO stage: 2 buffers, 15 resized, every signal net routed again
       along the guides with clock wires kept
     - \-
     - -24.6 extracted
     - -375.4
     - +6.4
     - \-
     - 0
     - \-
     - ``signoff-4.rst``
   * - rows-1
     - row write selects registered a cycle ahead, on slot-1
       (``rows-1.patch``, on the main line since ``81a1894``), through the
       clock trees
     - 165,731 placed
     - -4.3 placed, -1.0 after the tree
     - -7.1, -1.0
     - +10.0, +7.3
     - \-
     - \-
     - \-
     - ``rows-1.rst``
   * - signoff-5
     - rows-1's clock trees, then global routing with a 25 ps setup margin
     - \-
     - +15.2 estimated
     - 0.0
     - +14.0
     - 0
     - \-
     - \-
     - ``signoff-5.rst``
   * - signoff-5
     - detailed routing; the ECO round found nothing to repair
     - \-
     - +42.0 extracted
     - 0.0
     - +3.2
     - \-
     - 0
     - \-
     - ``signoff-5.rst``
   * - signoff-5
     - Vt recovery: 30,771 cells back to RVT
     - 182,702 (before fill)
     - +10.0 extracted
     - 0.0
     - +3.2
     - \-
     - \-
     - \-
     - ``signoff-5.rst``
   * - signoff-5b
     - ``signoff run`` on the final database with ``signoff/pending``
       empty: SIGNOFF PASS, 28 checks
     - 182,746 placed
     - +10.0 extracted
     - 0.0
     - +3.2
     - \-
     - 0
     - 25,734
     - ``signoff-5.rst``
   * - signoff-6
     - ``make signoff SIGNOFF_ARGS=--release`` from an empty build folder
       on ``9d7112a``: SIGNOFF PASS, 29 checks, every database and figure
       equal to signoff-5's
     - 182,746 placed
     - +10.0 extracted
     - 0.0
     - +3.2
     - 0
     - 0
     - 25,734
     - ``signoff-6.rst``
   * - signoff-7
     - ``make signoff SIGNOFF_ARGS=--release`` from an empty build folder
       on ``a3e5163`` on the replaced machine: SIGNOFF PASS, 29 checks,
       figures equal to signoff-6's
     - 182,746 placed
     - +10.0 extracted
     - 0.0
     - +3.2
     - 0
     - 0
     - 25,734
     - ``signoff-7.rst``
   * - signoff-8a
     - release 1.0.1 (``addae4f``, release 1.0 with the register crossing
       mended): ``make signoff SIGNOFF_ARGS=--release``, 27 checks pass, the
       record check fails on the changed count of excepted endpoints; own
       checks pass
     - 182,680 placed
     - +9.8 extracted
     - 0.0
     - +6.6
     - 0
     - 0
     - 25,697
     - ``signoff-8.rst``
   * - signoff-8c
     - release 1.0.1, ``make signoff SIGNOFF_ARGS=--release`` on ``5851fa5``
       with signoff-8a's databases and the record renewed by signoff-8b:
       SIGNOFF PASS, own checks pass
     - 182,680 placed
     - +9.8 extracted
     - 0.0
     - +6.6
     - 0
     - 0
     - 25,697
     - ``signoff-8.rst``
   * - floorplan-table-1
     - floorplan through scan stitching and the floorplan check on
       release 1.0's RTL, with the outline, macros and pins of
       ``flow/pins_macros.tsv``; every DEF equal to a rebuild of ``62c4f7a``
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``floorplan-table-1.rst``
   * - rebuild-1
     - ``make gds views`` from an empty build folder on a clone of
       ``62c4f7a`` (release 1.0), eight threads, 2 h 09 min
     - 182,746 placed
     - +10.0 extracted
     - 0.0
     - +3.2
     - 0
     - \-
     - 25,862
     - ``rebuild-1.rst``
   * - size-2
     - release 1.1's RTL: synthesis, floorplan and global placement through
       ``make check_floorplan`` and ``make place`` on ``fe96bcb``, four and
       six threads; 80.1% global placement density, 74.1% placed
     - 191,084 placed
     - -5.1
     - -18.4
     - +10.0
     - \-
     - \-
     - 27,304
     - ``size-2.rst``
   * - route-11-1
     - release 1.1's clock trees and global routing on size-2's placement
       with release 1.0's settings; global routing ends with congestion
     - 210,275 after clock trees
     - -35.5
     - -76.1
     - -7.3
     - 1,503
     - \-
     - \-
     - ``route-11-1.rst``
   * - route-11-2
     - release 1.1, attempt 2: routability-driven global placement, then
       release 1.0's clock-tree and global-route stages; the placed database
       routes, the clock-tree stage's hold repair then overflows it
     - 191,713 placed
     - -105.2
     - -2,551.5
     - -1.0
     - 11,446
     - \-
     - \-
     - ``route-11-2.rst``
   * - route-11-3
     - release 1.1, attempt 3: scan chains restitched after the tree (3b:
       with routability-driven placement as well); 3 ends global routing
       at 329 overflow, 3b at none
     - 200,081 (3b: 201,096) after clock trees
     - -2.0 (3b: -32.9)
     - -9.1 (3b: -1,353.4)
     - +3.6 (3b: +11.9)
     - 329 (3b: 0)
     - \-
     - \-
     - ``route-11-3.rst``
   * - route-12-1
     - release 1.1 with the two RTL mends (``9262771``), the line's flow;
       global routing with 5% reserve on M5 to M7 (``424f856``) after a
       first stage whose routes pushed the gated clock nets around the band
     - 200,609 after clock trees
     - -95.8 global route
     - -1,798.1
     - -1.0
     - 0
     - \-
     - \-
     - ``route-12-1.rst``

Other records, of checks and measurements rather than flow runs:

* ``size-1.rst``: cells per unit at synthesis of signoff-4's RTL and of
  rows-1's, against the specification's plan (``make cell-count``).
* ``workload-1.rst``: the ``dense`` bench run at full rate on both antennas
  with no window quietened, against the model at the RTL's own latencies, and
  the workloads' peak density.
* ``vt-1.rst``: the Vt recovery stage on signoff-4's ECO database.
* ``views-1.rst``: the hand-off views and their Liberty models against the
  block's own timing (``make views-check``).
* ``ci-10.rst``: CI in three lanes (ci-10 to ci-24; ci-16, 8 min 28 s,
  on the replaced machine; ci-17 on release 1.1's RTL).
* ``rtl-match-1.rst``: the RTL match on each stage's database, and its retry
  with signoff 1.6d.
* ``mutants-1.rst``: the solver's surviving control mutants applied by hand,
  and why the sign-off bench can't observe them inside the design.
* ``floorplan-table-1.rst``: the outline, macros and pins of release 1.0
  read from a table, and the floorplan check against it.
* ``rebuild-1.rst``: release 1.0 built again from its commit on the
  present machine, with the figures of signoff-6.
* ``size-2.rst``: release 1.1's RTL at synthesis, before and after five
  reductions that keep its function and latencies, and its placement density.
* ``route-11-1.rst``: release 1.1's first clock trees and global routing,
  with release 1.0's flow settings.
* ``route-11-2.rst``: why route-11-1 overflowed (congestion map, wire per
  unit, hold repair of the scan inputs), and attempt 2 with
  routability-driven placement.
* ``signoff-8.rst``: release 1.0.1, its layout and sign-off runs.
* ``route-12-1.rst``: release 1.1 with the two RTL mends, the clock nets
  that global routing pushed around the solver's band, and the reserve on
  M5 to M7.
* ``route-13-1.rst``: route-12-1 routed in detail and repaired, the
  clock arrivals on its global routes, and route-13-1 with the clock gates
  copied by place.
* ``assert-1.rst``: the RTL's assertions in the sign-off bench, tried with
  one of them made false.
* ``route-11-3.rst``: attempt 3, the scan chains restitched along the clock
  tree before its repair, with and without routability-driven placement.
