Runs
====

This table holds every run of the flow that decided something, at both levels and failed ones too, with the record that describes it.
Setup slack (WNS) and TNS are at the slow corner and hold slack is the worst over the corners.
They come from the flow's own timer up to global routing, with ideal clocks before the clock tree, and from sign-off's extraction once a level reached GDS.
A figure marked as an estimate comes from an ECO tried on placement parasitics.
Overflow is the global router's total, or its congested edges where the cell says so.
DRC is the detailed router's marker count when it stopped.
Area is the utilization of the engine's core (cells, taps and macros) and the top's standard cell area, taps included, as each level's records give them.
Figures through an SRAM rest on the SRAMs' typical-only views and are estimates.
Record paths are relative to this folder.

.. list-table::
   :header-rows: 1
   :widths: 8 5 22 17 7 6 6 7 6 6 10

   * - Level
     - Rev.
     - Run
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
     - Record
   * - ``pf_engine``
     - A0
     - 16 contexts, planned outline
     - placement
     - +75
     - 0
     - -6.9
     -
     -
     - 48.1%
     - ``engine/contexts.rst``
   * - ``pf_engine``
     - A0
     - 24 contexts, 82.62 um outline
     - placement
     - +86
     - 0
     - -7.0
     -
     -
     - 53.7%
     - ``engine/contexts.rst``
   * - ``pf_engine``
     - A0
     - SRAM clocks on the nearest leaf
     - clock tree
     - +8.9
     - 0
     - +9.4
     -
     -
     -
     - ``engine/clock_tree.rst``
   * - ``pf_engine``
     - A0
     - SRAM clock buffers, macros abutting
     - detailed route, stopped at 4 markers
     - +3.6
     - 0
     - +9.2
     - 0
     - 4
     -
     - ``engine/route.rst``
   * - ``pf_engine``
     - A0
     - Macros stacked 0.48 um apart
     - GDS, sign-off failed on scan enable slew
     - +21.5
     - 0
     - +4.8
     - 0
     - 0
     - 55.1%
     - ``engine/route.rst``
   * - ``pf_engine``
     - A0
     - Slew repair on the routed wires
     - detailed route, stopped (DRT-1231)
     -
     -
     -
     -
     - 191
     -
     - ``engine/route.rst``
   * - ``pf_engine``
     - A0
     - Scan enable over a shift cycle, fitted wire RC, hold margin 15 ps
     - GDS, sign-off of timing, layout, decks and logic
     - +24.8
     - 0
     - +11.5
     - 0
     - 0
     - 56.1%
     - ``engine/slew_hold.rst``, ``engine/b0_count.rst``
   * - ``pf_engine``
     - A0
     - M5 straps 0.312 um every 2.7 um, full-width stacks
     - GDS, sign-off of power, drop, timing, layout and decks
     - +18.7
     - 0
     - +11.5
     - 0
     - 0
     - 56.2%
     - ``engine/ir.rst``
   * - ``pf_engine``
     - A0
     - Same straps, stacks to the rails at three cuts
     - GDS, ``SIGNOFF PASS`` (tree of d785831)
     - +34.4
     - 0
     - +10.1
     - 0
     - 0
     - 56.1%
     - ``engine/ir.rst``, ``signoff.csv``
   * - ``pf_engine``
     - B0
     - ECO on the signed-off A0 engine
     - being built
     -
     -
     -
     -
     -
     -
     -
   * - ``pf_cluster``
     - A0
     - Stand-in views, 55 um spine
     - global route
     - -700
     - -403
     -
     - 2,551
     -
     -
     - ``r12_spine/README.rst``
   * - ``pf_cluster``
     - A0
     - Stand-in abstract of the placed engine, 70 um spine
     - global route
     -
     -
     -
     - 105,495
     -
     -
     - ``r12_spine/README.rst``
   * - ``pf_cluster``
     - A0
     - Engine's views, 55 um, default placer step
     - global placement, stopped (GPL-0307)
     -
     -
     -
     -
     -
     -
     - ``cluster/placement.rst``
   * - ``pf_cluster``
     - A0
     - Engine's views, 55 um, step 1.03
     - global placement, stalled and stopped
     -
     -
     -
     -
     -
     -
     - ``cluster/placement.rst``
   * - ``pf_cluster``
     - A0
     - Engine's views, 55 um, virtual timing repairs, scan stitched
     - global route
     - -1,529
     - -1,004
     - -4.3
     - 119
     -
     - 8,966
     - ``cluster/placement.rst``
   * - ``pf_cluster``
     - A0
     - The same at a 65 um spine
     - global route
     - -1,368
     - -1,008
     - -7.5
     - 513
     -
     - 9,009
     - ``r12_spine/README.rst``
   * - ``pf_cluster``
     - A0
     - Setup repair after placement (RTL of 2678a1c)
     - detailed placement
     - -1,029
     - -391
     - -5.5
     -
     -
     - 8,975
     - ``cluster/place_repair.rst``
   * - ``pf_cluster``
     - A0
     - Implementation SDC, chain ends in the west, pass-through columns outside the centre fence (RTL of 2678a1c)
     - global route (spine check)
     - -904
     - -382
     - -7.0
     - 0
     -
     - 9,132
     - ``cluster/place_flow.rst``, ``r12_spine/README.rst``
   * - ``pf_cluster``
     - A0
     - Clock tree and global route (RTL of 2678a1c)
     - detailed route, stopped in its second pass
     - -687
     - -301
     - -40.2
     - 0
     - 31,556 after pass 0
     -
     - ``cluster/clock_tree.rst``, ``cluster/route.rst``
   * - ``pf_cluster``
     - A0
     - The flow unchanged on the restructured RTL of ff0c76f
     - global route
     - -428
     - -86
     - -5.0
     - 0
     -
     -
     - ``cluster/route.rst``
   * - ``pf_cluster``
     - A0
     - Fanout trees at resize, buffer runs removed before setup repair (RTL of 130f154, ``top2a``)
     - detailed placement
     - -139
     - -2.3
     - -4.5
     -
     -
     -
     - ``cluster/place_trees.rst``
   * - ``pf_cluster``
     - A0
     - The same with no adder map and SLVT allowed (``top2b``)
     - detailed placement
     - 0
     - 0
     - -3.7
     -
     -
     -
     - ``cluster/place_trees.rst``
   * - ``pf_cluster``
     - A0
     - Two rounds of repair after placement (RTL of 8bb4768, ``top2c``)
     - detailed placement
     - -68
     - -0.5
     - -4.5
     -
     -
     -
     - ``cluster/place_trees.rst``
   * - ``pf_cluster``
     - A0
     - Second pass, one round of repair after placement (RTL of 8bb4768, ``top2``)
     - global route, 1,140 congested edges after 40 rounds
     - -90
     - -0.98
     - +8.0
     - 1,140 edges
     -
     -
     - ``cluster/route_top2.rst``
   * - ``pf_cluster``
     - A0
     - Third pass, 60 um spine and fences at 45%, platform reservation on every layer (frozen RTL, ``top3``)
     - global route, stopped after 27 rounds
     - -44
     - -0.17
     - +9.6
     - 159 edges
     -
     -
     - ``cluster/route_top3.rst``
   * - ``pf_cluster``
     - A0
     - The same with 15% reserved on M4 and 10% on M6 (``top3g``), at global route
     - global route and its repair
     - -42.7
     - -0.11
     - +9.5
     - 0
     -
     -
     - ``cluster/route_top3.rst``
   * - ``pf_cluster``
     - A0
     - Third pass routed (``top3g``)
     - GDS, ``SIGNOFF FAIL`` with 20 checks passed
     - -110.4
     - -1.03
     - -1.2
     - 0
     - 811
     - 12,570
     - ``cluster/route_top3.rst``
   * - ``pf_cluster``
     - A0
     - Closure ECO on the routed third pass (``top3e``)
     - ECO detailed route, stopped twice (DRT-1231)
     - -3.8 (estimate)
     -
     -
     -
     -
     -
     - ``cluster/route_top3.rst``
   * - ``pf_cluster``
     - A0
     - Grid trials on the routed third pass (``top3p``, ``top3q``, ``top3r``)
     - sign-off of power and drop only, 4.65% to 2.71% on VDD
     -
     -
     -
     -
     -
     -
     - ``cluster/route_top4.rst``
   * - ``pf_cluster``
     - A0
     - Fourth pass, bump-fed grid, engine's tap, pass-through stages at the spine's ends (``top5``), at global route
     - global route and its repair
     - -99.8 (estimate)
     -
     -
     - 0
     -
     -
     - ``cluster/route_top4.rst``
   * - ``pf_cluster``
     - A0
     - Closure ECO on the fourth pass's global route
     - ECO without routing, placement estimate
     - -55.3 (estimate)
     -
     -
     -
     -
     -
     - ``cluster/route_top4.rst``
   * - ``pf_cluster``
     - A0
     - Fourth pass routed (``top5``)
     - GDS, ``SIGNOFF FAIL`` with 22 checks passed
     - -159.0
     - -0.72
     - -14.0
     - 0
     - 482
     - 12,680
     - ``cluster/route_top4.rst``
   * - ``pf_cluster``
     - A0
     - Closure ECO on the routed fourth pass (``top5e``)
     - GDS, sign-off of slack, electrical and clocks only
     - -105.4
     - -0.43
     - -18.2
     -
     - 3,046
     -
     - ``cluster/route_top4.rst``
   * - ``pf_cluster``
     - A0
     - Fifth pass, head fence, engine mesh (``top6``), two-box centre fence
     - placement, legalization moved 3,491 cells over 30 um
     - -316.5
     - -10.38
     -
     -
     -
     -
     - ``cluster/route_top5.rst``
   * - ``pf_cluster``
     - A0
     - Fifth pass, west and east fences (``top7``)
     - placement, ideal clocks
     - 0.0
     - 0.0
     -
     -
     -
     -
     - ``cluster/route_top5.rst``
   * - ``pf_cluster``
     - A0
     - Fifth pass (``top7``), global route with the fourth pass's reserve
     - global route, stopped by hand in its incremental route
     -
     -
     -
     - 457
     -
     -
     - ``cluster/route_top5.rst``
   * - ``pf_cluster``
     - A0
     - Fifth pass (``top7s``), less horizontal reserve
     - global route and its repair, sign-off's constraints on placement parasitics
     - -2.1 (estimate)
     - 0.00
     - 0.0
     - 0
     -
     -
     - ``cluster/route_top5.rst``
   * - ``pf_cluster``
     - A0
     - Fifth pass routed (``top7s``), passes 0 to 4
     - GDS, ``SIGNOFF FAIL`` with 19 checks passed
     - -68.4
     - -1.00
     - +0.8
     - 0
     - 3,154
     -
     - ``cluster/route_top5.rst``
   * - ``pf_cluster``
     - A0
     - Sixth pass (``top8``), head fence 68.6 um, placement
     - placement, ideal clocks
     - -33.1
     - -0.03
     -
     -
     -
     -
     - ``cluster/route_top6.rst``
   * - ``pf_cluster``
     - A0
     - Sixth pass (``top8``), reserves 25/15/10%, 20/10/5%, 10/0/0% in five-round trials
     - global route trials, stopped
     -
     -
     -
     - 501, 399, 7 places
     -
     -
     - ``cluster/route_top6.rst``
   * - ``pf_cluster``
     - A0
     - Sixth pass (``top8``), 10/0/0% reserve, 20 rounds
     - global route and its repair, sign-off's constraints on placement parasitics
     - -14.5 (estimate)
     - -0.02
     - 0.0
     - 0
     -
     -
     - ``cluster/route_top6.rst``
   * - ``pf_cluster``
     - A0
     - Sixth pass routed (``top8``), passes 0 to 8
     - GDS, ``SIGNOFF FAIL`` with 22 checks passed
     - -85.2
     - -1.97
     - -6.2
     - 0
     - 2,412
     -
     - ``cluster/route_top6.rst``
   * - ``pf_cluster``
     - A0
     - Seventh pass (``top9``), bus over the engines, placement
     - placement, ideal clocks
     - +4.9
     - 0.00
     -
     -
     -
     -
     - ``cluster/route_top7.rst``
   * - ``pf_cluster``
     - A0
     - Seventh pass (``top9``), bus alone on the placed top, packed and spread
     - global route trials of the bus
     -
     -
     -
     - hops through the spine: 706 and 266 of 1,056
     -
     -
     - ``cluster/route_top7.rst``
   * - ``pf_cluster``
     - A0
     - Seventh pass (``top9``), 25/15/10% without clock and scan enable nets, ten rounds
     - global route check (``spine_route.tcl``)
     -
     -
     -
     - 3
     -
     -
     - ``cluster/route_top7.rst``
   * - ``pf_cluster``
     - A0
     - Seventh pass (``top9``), 20/10/5% reserve, 20 rounds
     - global route, stopped on overflow
     -
     -
     -
     - 10
     -
     -
     - ``cluster/route_top7.rst``
   * - ``pf_cluster``
     - A0
     - Seventh pass (``top9``), 15/5/0% reserve, 20 rounds, twice
     - global route, stopped in legalization (DPL-0036)
     -
     -
     -
     - 0
     -
     -
     - ``cluster/route_top7.rst``
   * - ``pf_cluster``
     - A0
     - Seventh pass (``top9``), 15/5/0%, fences released
     - global route and its repair, sign-off's constraints on placement parasitics
     - -35.5 (estimate)
     - -0.04
     - 0.0
     - 0
     -
     -
     - ``cluster/route_top7.rst``
   * - ``pf_cluster``
     - A0
     - Seventh pass routed (``top9``), passes 0 to 8
     - GDS, ``SIGNOFF FAIL`` with 22 checks passed
     - -73.0
     - -0.53
     - -3.3
     - 0
     - 108
     -
     - ``cluster/route_top7.rst``
   * - ``pf_cluster``
     - A0
     - Eighth pass (``top10``), bus rows clear of the straps, end repeaters, placement
     - placement, ideal clocks
     - -16.0
     - -0.04
     - 
     - 
     - 
     - 85.3%
     - ``cluster/route_top8.rst``
   * - ``pf_cluster``
     - A0
     - Eighth pass (``top10``), clock tree
     - clock tree, its setup and hold repair
     - +0.1
     - 
     - +10.0 (flow)
     - 
     - 
     - 
     - ``cluster/route_top8.rst``
   * - ``pf_cluster``
     - A0
     - Eighth pass (``top10``), 15/5/0% reserve, setup repair of every endpoint with 30 ps
     - global route and its repair, flow's constraints
     - +29.8
     - 0.0
     - +10.0
     - 0
     - 
     - 
     - ``cluster/route_top8.rst``
   * - ``pf_cluster``
     - A0
     - Eighth pass routed (``top10``), passes 0 to 16
     - detailed route, flow's extraction
     - +2.4
     - 0.0
     - +1.1
     - 0
     - 26
     - 85.8%
     - ``cluster/route_top8.rst``
   * - ``pf_cluster``
     - A0
     - Eighth pass (``top10``), threshold-voltage ECO, 76 swaps
     - GDS, ``SIGNOFF FAIL`` with 22 checks passed
     - +9.9
     - 0.0
     - +1.5
     - 0
     - 26
     - 
     - ``cluster/route_top8.rst``
   * - ``pf_cluster``
     - A0
     - Seventh pass (``top9v``), threshold-voltage ECO on the routed ``top9``, 397 swaps
     - GDS, sign-off without drc
     - +12.9 (flow)
     - 0.0
     - -1.3
     - 0
     - 108
     - 
     - ``cluster/route_top8.rst``
   * - ``pf_cluster``
     - A0
     - Eighth pass (``top10r``), reroute of 2,485 nets
     - stopped after its first pass
     - 
     - 
     - 
     - 
     - 17,769 in pass 1
     - 
     - ``cluster/route_top8.rst``
   * - ``pf_cluster``
     - B0
     - Buffering ECO (``make cluster-b0``) on the eighth pass (``top10``)
     - stopped after the detailed router's first pass
     - +10.9 (flow)
     -
     - -3.5 (flow)
     -
     - 18,206 in pass 1
     -
     - ``cluster/route_top8.rst``
   * - ``pf_cluster``
     - B0
     - Threshold-voltage ECO (``make cluster-b0-vt``) on the eighth pass (``top10``), 269 swaps
     - GDS, ``SIGNOFF FAIL`` with 23 checks passed
     - +10.9
     - 0.0
     - -3.5
     - 0
     - 26
     -
     - ``cluster/route_top8.rst``
   * - ``pf_cluster``
     - A0
     - Ninth pass (``top11``, eighth pass's clock tree), M6 25% over the spine, slew to 110 ps, hold with 15 ps
     - global route and its repair, flow's constraints
     - +14.1
     - 0.0
     - +15.0
     - 0
     - 
     - 
     - ``cluster/route_top9.rst``
   * - ``pf_cluster``
     - A0
     - Ninth pass routed (``top11``), passes 0 to 11
     - detailed route, flow's extraction
     - -8.4
     - -0.02
     - +2.0
     - 0
     - 0
     - 86.1%
     - ``cluster/route_top9.rst``
   * - ``pf_cluster``
     - A0
     - Ninth pass (``top11``), threshold-voltage ECO, 171 swaps
     - GDS, ``SIGNOFF FAIL`` with 23 checks passed (routing, lvs and drc on stale pending rows only)
     - +0.7
     - 0.0
     - +3.7
     - 0
     - 0
     - 
     - ``cluster/route_top9.rst``
   * - ``pf_cluster``
     - B0
     - Threshold-voltage ECO (``make cluster-b0-vt``) on the ninth pass (``top11``), 171 swaps
     - GDS, ``SIGNOFF FAIL`` with 25 checks passed
     - +0.7
     - 0.0
     - -1.3
     - 0
     - 0
     -
     - ``cluster/route_top9.rst``
   * - ``pf_cluster``
     - A0
     - Tenth pass (``top13``), hop slots by routing cell, engine clock trim, obstructions along the engines' outer edges, hold with 20 ps
     - global route and its repair, flow's constraints
     - +28.7
     - 0.0
     - +19.7
     - 0
     - 
     - 
     - ``cluster/route_top10.rst``
   * - ``pf_cluster``
     - A0
     - Tenth pass routed (``top13``), passes 0 to 11
     - detailed route, flow's extraction
     - -15.6
     - -0.04
     - +7.1
     - 0
     - 0
     - 86.1%
     - ``cluster/route_top10.rst``
   * - ``pf_cluster``
     - A0
     - Tenth pass (``top13``), threshold-voltage ECO, 85 swaps
     - GDS, ``SIGNOFF OPEN`` with 25 checks passed (every miss pending)
     - +6.3
     - 0.0
     - +7.1
     - 0
     - 0
     - 
     - ``cluster/route_top10.rst``
   * - ``pf_cluster``
     - B0
     - Threshold-voltage ECO (``make cluster-b0-vt``) on the tenth pass (``top13``), 157 swaps
     - GDS, ``SIGNOFF FAIL`` with 25 checks passed (slack on a stale pending row only; ``--only slack`` passes)
     - +6.3
     - 0.0
     - +2.1
     - 0
     - 0
     -
     - ``cluster/route_top10.rst``
   * - ``pf_cluster``
     - A0
     - Eleventh pass (``top14``), first start: 196 held pass-through nets released to the slew repair
     - global route, stopped in the slew repair (DPL-0036 on 4 wire buffers over the engines)
     -
     -
     -
     - 0
     -
     -
     - ``cluster/route_top11.rst``
   * - ``pf_cluster``
     - A0
     - Eleventh pass (``top14``), 109 end segments released to the slew repair, split leaf's far group on its own buffer
     - global route and its repair, flow's constraints
     - +26.7
     - 0.0
     - +19.7
     - 0
     -
     -
     - ``cluster/route_top11.rst``
   * - ``pf_cluster``
     - A0
     - Eleventh pass routed (``top14``), passes 0 to 7
     - detailed route, flow's extraction
     - -4.9
     - -0.01
     - +7.5
     - 0
     - 0
     - 86.2%
     - ``cluster/route_top11.rst``
   * - ``pf_cluster``
     - A0
     - Eleventh pass (``top14``), threshold-voltage ECO, 65 swaps (skew estimate 80.8 ps, no move)
     - GDS, ``SIGNOFF OPEN`` with 26 checks passed (every miss pending)
     - +4.2
     - 0.0
     - +7.5
     - 0
     - 0
     -
     - ``cluster/route_top11.rst``
   * - ``pf_cluster``
     - B0
     - Threshold-voltage ECO (``make cluster-b0-vt``) on the eleventh pass (``top14``), 88 swaps
     - GDS, ``SIGNOFF OPEN`` with 27 checks passed (every miss pending)
     - +4.2
     - 0.0
     - +2.5
     - 0
     - 0
     -
     - ``cluster/route_top11.rst``
   * - ``pf_cluster``
     - A0
     - Twelfth pass (``top15``), the dispatcher's reservation at acceptance, in ``make signoff``
     - clock tree, flow's constraints, placement parasitics
     - -12.8
     - -0.05
     - +9.8
     -
     -
     - 85%
     - ``cluster/route_top12.rst``
   * - ``pf_cluster``
     - A0
     - Twelfth pass (``top15``), in ``make signoff``
     - global route and its repair, flow's constraints
     - +6.3
     - 0.0
     - +20.0
     - 0
     -
     -
     - ``cluster/route_top12.rst``
   * - ``pf_cluster``
     - A0
     - Twelfth pass (``top15``), passes 0 and 1, stopped with ``make signoff``
     - detailed route, not finished
     -
     -
     -
     - 0
     - 9,427
     -
     - ``cluster/route_top12.rst``
   * - ``pf_cluster``
     - A0
     - Twelfth pass routed (``top15``), passes 0 to 11, ``make signoff`` resumed
     - detailed route, flow's extraction
     - -6.2
     -
     - +11.1
     - 0
     - 0
     - 86%
     - ``cluster/route_top12.rst``
   * - ``pf_cluster``
     - A0
     - Twelfth pass (``top15``), threshold-voltage ECO, 78 swaps (skew estimate 78.9 ps, no move)
     - GDS, ``SIGNOFF FAIL`` with 25 checks passed (3 clock pins at 60.9 ps at TT; pass-through slew at TT and FF, not on the pending list then; a stale record row)
     - +8.9
     - 0.0
     - +11.1
     - 0
     - 0
     -
     - ``cluster/route_top12.rst``
   * - ``pf_cluster``
     - B0
     - Threshold-voltage ECO (``make cluster-b0-vt``) on the twelfth pass (``top15``), 96 swaps
     - GDS, ``SIGNOFF FAIL`` with 26 checks passed (the same clock pins at TT, and slew at TT and FF, then not on the pending list)
     - +8.9
     - 0.0
     - +6.1
     - 0
     - 0
     -
     - ``cluster/route_top12.rst``
   * - ``pf_cluster``
     - A0
     - Thirteenth pass (``top16``), the twelfth pass's clock tree, clock leaf step for every far group
     - global route and its repair, flow's constraints
     - +7.4
     - 0.0
     - +19.9
     - 0
     -
     -
     - ``cluster/route_top13.rst``
   * - ``pf_cluster``
     - A0
     - Thirteenth pass routed (``top16``), hop and clock guides, passes 0 to 8
     - detailed route, flow's extraction
     - -13.9
     -
     - +12.1
     - 0
     - 0
     - 86%
     - ``cluster/route_top13.rst``
   * - ``pf_cluster``
     - A0
     - Thirteenth pass (``top16``), threshold-voltage ECO, 146 swaps (skew estimate 79.5 ps, no move), in ``make signoff``
     - GDS, ``SIGNOFF OPEN`` with 28 checks passed (only the M4.W.3 tool item open)
     - +6.1
     - 0.0
     - +12.1
     - 0
     - 0
     -
     - ``cluster/route_top13.rst``
   * - ``pf_cluster``
     - B0
     - Threshold-voltage ECO (``make cluster-b0-vt``) on the thirteenth pass (``top16``), 57 swaps, in ``make signoff``
     - GDS, ``SIGNOFF OPEN`` with 28 checks passed (53 pins over 110 ps at SS and the M4.W.3 tool item, both pending)
     - +6.1
     - 0.0
     - +7.1
     - 0
     - 0
     -
     - ``cluster/route_top13.rst``

The top's B0 rows come from the eighth to thirteenth passes.
The own checks of the routed levels (scan shift, control outputs, flat timing, clock skew, cell targets and the B0 count) are recorded in ``checks.rst``, and the testbench runs in ``bench.rst``.
