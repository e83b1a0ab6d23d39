=================================================
Global route with the slot ring fenced, route-2
=================================================

The global route stage of commit ``af507df`` on cts-2, with eight threads.
It stopped in its first global route after the thirty congestion rounds of
the flow:

::

  M2              659587        365110           55.35%             3 /  1 / 605
  M4             1092565        478619           43.81%             6 /  1 / 990
  M6              790235        165520           20.95%             4 /  1 / 1651
  Total          5691023       1890595           33.22%            18 / 11 / 3823
  [ERROR GRT-0116] Global routing finished with congestion.

Signoff-1 had needed 11 rounds for no overflow. Here the rounds took one to
two minutes each, and the overflow stayed.

Cause
=====

Of the 3,817 overflow counted in the congestion report, 3,768 lie on edges
that nets of ``u_delay/ring`` cross, all between x = 320 and 380 um, that is
in the fence. The slot ring is 2,048 flops whose 64-bit row bus reaches all
32 rows and whose read multiplexer gathers from every flop. Spread at low
density in the solver's region it routed without trouble; packed into
2,115 um\ :sup:`2` on both sides of the sample channel, with the channel's
own nets and the generators' nets passing through, it needs more tracks than
the spine has.

Fix
===

The fence is taken out again (``flow/floorplan.tcl``, ``flow/scan_swap.tcl``,
``flow/load.tcl``), and the flow goes on from the floorplan. The ring is left
where the placer puts it; a fence large enough for the ring's wiring would
take most of the spine's north half, which the generators and the sample
channel also need. This item of the closure work stays open.
