Top runs
========

Each run of the top's flow that decided something, in order.
Setup and hold are in ps at placement, from the flow's own timer with ideal clocks, setup at the slow corner and hold the worst over the corners.
Overflow is the global route of the spine check (``make cluster-spine``), and area is the standard cells' own, taps included.

.. list-table::
   :header-rows: 1
   :widths: 26 14 8 9 7 9 6 9 12

   * - Run
     - Stage
     - WNS
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area (um²)
     - Record
   * - Stand-in views, 55 um spine
     - global route
     - -700
     - -403
     -
     - 2,551
     -
     -
     - ``../r12_spine/README.rst``
   * - Stand-in abstract of the placed engine, 70 um spine
     - global route
     -
     -
     -
     - 105,495
     -
     -
     - ``../r12_spine/README.rst``
   * - Engine's views, 55 um, default placer step
     - global placement, stopped (GPL-0307)
     -
     -
     -
     -
     -
     -
     - ``placement.rst``
   * - Engine's views, 55 um, step 1.03
     - global placement, stalled and stopped
     -
     -
     -
     -
     -
     -
     - ``placement.rst``
   * - Engine's views, 55 um, virtual timing repairs, scan stitched
     - global route
     - -1,529
     - -1,004
     - -4.3
     - 119
     -
     - 8,966
     - ``placement.rst``
   * - The same at a 65 um spine
     - global route
     - -1,368
     - -1,008
     - -7.5
     - 513
     -
     - 9,009
     - ``../r12_spine/README.rst``
   * - Engine's views, 55 um, setup repair after placement (RTL of 2678a1c)
     - detailed placement
     - -1,029
     - -391
     - -5.5
     -
     -
     - 8,975
     - ``place_repair.rst``
   * - Implementation SDC, chain ends in the west, reset stages on the chains, pass-through columns outside the centre fence (RTL of 2678a1c)
     - global route (spine check)
     - -904
     - -382
     - -7.0
     - 0
     -
     - 9,132
     - ``place_flow.rst``, ``../r12_spine/README.rst``
   * - Clock tree and global route (RTL of 2678a1c), detailed route still running
     - global route
     - -687
     - -301
     - -40.2
     - 0
     -
     -
     - ``clock_tree.rst``, ``route.rst``
   * - The flow unchanged on the restructured RTL of ff0c76f
     - global route
     - -428
     - -86
     - -5.0
     - 0
     -
     -
     - ``route.rst``
   * - Fanout trees at resize, buffer runs removed before setup repair, old synthesis (RTL of 130f154)
     - detailed placement
     - -139
     - -2.3
     - -4.5
     -
     -
     -
     - ``place_trees.rst``
   * - The same with no adder map and SLVT allowed (RTL of 130f154)
     - detailed placement
     - 0
     - 0
     - -3.7
     -
     -
     -
     - ``place_trees.rst``
   * - Two rounds of repair after placement (RTL of 8bb4768, engine views with the new straps)
     - detailed placement
     - -68
     - -0.5
     - -4.5
     -
     -
     -
     - ``place_trees.rst``
   * - Full pass, one round of repair after placement (RTL of 8bb4768), global route still running at 12:10
     - clock tree
     - -90
     - -1.0
     - +8.0
     - not cleared after 30 rounds
     -
     -
     - ``route_top2.rst``
   * - Third pass, 60 um spine and fences at 45% (frozen RTL of 0457d83), platform reservation on every layer
     - global route, stopped after 27 rounds
     - -44
     - -0.17
     - +9.6
     - 159 edges after 25 rounds
     -
     -
     - ``route_top3.rst``
   * - The same with 15% reserved on M4 and 10% on M6
     - global route and its repair, then detailed route
     - -43
     - -0.11
     - +9.5
     - 0 after 11 rounds
     - 1,240 after five passes, unfinished
     -
     - ``route_top3.rst``
