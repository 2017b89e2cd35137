Seventh pass of the top
=======================

This pass takes the frozen RTL (commit 0457d83) and the signed-off engine through the flow variant ``top9``.
It was built in the clean clone of the sixth pass, whose engine flow, engine views and the top's synthesis and floorplan it reuses (those stages' inputs did not change); placement onwards ran on the commits named below, each stage with ``make cluster-place``, ``cluster-grt``, ``cluster-route`` and ``cluster-finish`` on 12 threads.

Against the sixth pass (``route_top6.rst``) it changes four things:

* The pass-through bus runs over the engines (``flow/cluster/passthru.tcl``, plan section *Pass-through bus*): a FIRM ``BUFx12f`` repeater a bit in each of the three channels between the engine columns, the spine's south half over the south engines and its north half over the north engines, spread over the engine rows' height, and the two channel-to-channel hops dont_touch.
* A clock gate whose output net spans more than 15 um once the tree is built takes ``ICGx4`` (``cts_post.tcl``); only the dispatcher's head gate does (28.5 um).
* Global routing keeps 15%, 5% and 0% of M2, M4 and M6 for the detailed router (10%, 0% and 0% in the sixth pass).
* The global route stage draws repair buffers that stand over an engine to that engine's nearest edge with rows, and legalizes within 50 um (``legalize.tcl``, ``fence_legalize.tcl``).

Why the bus
-----------

On the sixth pass's global route, 2,933 nets crossed the head fence's east edge (x = 225 um) in the spine, where the detailed router left 2,237 of its 2,412 markers.
Traced back through their repair buffers (the guides of ``route.guide`` against the routed netlist), 528 of them were the pass-through bus, the largest single group, followed by the west engines' candidate data (257) and the tables' own nets.
The bus's 528 bits crossed every cut of the spine, while the engines' abstracts block M1 to M5 only and the top's M6 over them carried the power mesh and no signals (M6 13.3% and M7 0.19% used in the whole top).

Where the bus's repeaters stand decides whether the global router takes it over the engines.
On this pass's first placement (bus packed next to the spine), with every other net removed and the repeaters moved in the database, a ten-round route at the platform's 25% reserve sent 352 of the 528 first hops and 354 of the 528 second hops back through the spine when the bits were packed one channel row a bit next to the spine (71 um), and 134 and 132 when spread over the engine rows' whole height (up to 205 um from the spine's middle).
The router's capacity for M6 over an engine is about one track per routing cell: the mesh's straps, a VDD and VSS pair of 0.544 um every 3.2 um, block the rest of each cell they touch.
The last hop, from the east channel down to the second stage at the spine's east end, always runs in the spine's east part, which the head fence's edge does not cut.

Placement
---------

.. code-block:: text

   pass-through: 1584 repeaters (BUFx12f_ASAP7_75t_R) in 3 channels, up to 204.8 um from the spine's middle
   repair: before   worst slack max -278.5
   repair: after    worst slack max 4.9, tns max 0.0

The placement's own repair (ideal clocks) met setup, where the sixth pass's ended at -33.1 ps.

A ten-round global route of the placed top without the clock and scan enable nets (``spine_route.tcl``) at 25%, 15% and 10% of M2, M4 and M6 kept 3 overflows; the same check kept 187 with the bus packed next to the spine, and the sixth pass's trial route of ten rounds at those reserves, with the clock nets, 464 congested places.

Clock tree
----------

The head gate's output net spanned 28.5 um and took ``ICGx4``.
With every tap in, the engines' registers stand 16 ps early to 31 ps late against the top's mean of 444.0 ps (sixth pass: 10 ps early to 22 ps late against 436.1 ps), on placement parasitics.

Global route
------------

Three starts of the stage, each from the same clock tree:

* 20%, 10% and 5%: 6 to 9 overflows from round 10 to round 20, all at the head fence's east edge (M2 1, M4 4, M6 5); the stage stopped, as it should.
* 15%, 5% and 0%: no overflow (demand 19.5% of the whole). The repair after it added 731 buffers; 347 of them on the bus's last segments (from the east channel down to the second stage, up to 250 um), near the east channel's mouth, and 21 of those found no site within the placer's default reach of 27 um (DPL-0036), so the stage stopped. The flow passes ``DETAIL_PLACEMENT_ARGS`` to the placement stage only, so the stage now takes ``GRT_DETAIL_PLACEMENT_ARGS`` (50 um).
* 15%, 5% and 0% with 50 um: the stage stopped again, with the same 21 buffers. The flow's legalization after the stage's repair ran with the placer's default reach and without the fence step of ``fence_legalize.tcl`` (no ``legalize`` lines in its log), and the buffers stood inside fences that only the fences' members may use. The stage now releases the unit fences before its repairs (``grt_pre.tcl``): every cell has its place by then, and the stage's buffers take the nearest free site.
* 15%, 5% and 0% with the fences released: no overflow, and the stage ended (46.7 min on 12 threads). Its ``repair_design`` now ran through all its nets, and the wrapper's legalization followed at 50 um, drawing 45 buffers off the engines. In the failed starts the legalization had run in the middle of ``repair_design``'s table (after 8,000 of 78,965 nets); why the repair legalized on its own while the fences stood has not been traced.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Total          9027073       1766193           19.57%             0 /  0 /  0
   repair_design: 591 slew violations, 778 buffers in 558 nets, 72 cells resized
   repair_timing: 313 hold buffers, then 660 more in grt_post.tcl (HOLD_SLACK_MARGIN 10 ps at FF)

On sign-off's functional constraints and the propagated tree (``report_placed.tcl`` on ``5_1_grt.odb``, placement parasitics, as in the sixth pass):

.. code-block:: text

   Setup at the slow corner
   wns max -35.53
   tns max -44.76
   cand_valid (output)                  1008.53 1044.06  -35.53 (VIOLATED)
   u_dispatch/gen_engine[0].u_table/head_ok$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1327.35 1333.08   -5.73 (VIOLATED)
   Hold, propagated clock
   wns min 0.00
   Slew: 77 pins over the repair target of 110 ps

The ``head_ok`` family misses by 5.7 ps (14.5 ps in the sixth pass at the same point).
``cand_valid`` misses its output budget by 35.5 ps: the port's output buffer ``output818`` again stands away from the channel's mouth, and its wire to the first of the five ``BUFx4f`` repeaters takes 118.4 ps, as the sixth pass's record foresaw (section *What the next pass needs* there).

Detailed route
--------------

The route started at 04:28 on 12 threads and peaked near 26 GB:

.. code-block:: text

   pass   seventh pass   sixth pass
   0      34,690         50,324
   1       9,232         18,293
   2       8,178         17,501
   3       1,064          6,011
   4         397          4,102
   5         223          3,479
   6         161          3,005
   7         139          2,785
   8         108          2,412

The nine passes took 1 h 8.5 min (2 h 19 min in the sixth pass) and peaked at 28.6 GB; the last four took 1.5 to 3.6 min each.
The head fence's east edge is clear.
Of the 108 markers left, 87 lie in the header unit near the spine's north edge (x = 40 to 80 um, y = 220 to 240 um; 81 there in the sixth pass) and 21 at the east channel's mouth (x = 280 to 300 um, y = 220 to 240 um), where the bus's last segments and their repair buffers leave the channel for the spine.
By type they are 35 shorts, 33 end-of-line keep-outs, 27 metal spacings, 8 end-of-line spacings, 4 cut spacings and 1 cut short; by layer 54 on M2, 21 on M3 and 21 on M4.
``make cluster-route`` fails on them, as it should.
The route was still converging (223, 161, 139, 108 over the last four passes), so more passes, or a reroute of the routed database that works only on the markers, are the next step; the finish and sign-off below ran on the database as it is.

Finish and sign-off
-------------------

``make cluster-finish FLOW_VARIANT=top9`` (10 min on 12 threads) took the route with its markers to GDS, and ``signoff run signoff/pf_cluster.toml -D variant=top9 -j 12`` judged it in 35 min, on the clone's tree of commit 43f352d, whose ``signoff/pending`` still held the sixth pass's rows:

.. code-block:: text

   PASS  size, placement, design, structure, grid, crossings, bench, equiv, coverage, macros, parasitics, corners,
         rtl, power, gatesim, ir, exceptions, constrained, sdc, mutants, levels, goals
   OPEN  electrical   slew/func/SS: 47 pins over; worst wire69419/A 0.2329 ns (at most 0.16),
                      u_passthru/ps_rep_1_13/A 0.2088 ns
   OPEN  slack        setup/func/SS: -0.073024 ns, u_passthru/west_q[515] to u_passthru/ps_out[515];
                      33 of 27214 endpoints miss, by 0.531 ns in all
                      hold/func/FF: -0.003304 ns, u_header/root_state[121] to u_header/range_low[163] SI; 2 endpoints
   OPEN  lvs          shorts: 24
   OPEN  clocks       slew/func/TT: 68.242 ps (at most 60), u_collect/out_engine_q[4]/CLK; 1 of 12973 pins over
   OPEN  routing      4 of 21 items passed: the router's markers by rule
   FAIL  drc          M4.W.3 4887, M4.S.1 14, M4.AUX.3 6, M4.S.2 4, M6.AUX.3 2, M6.S.1 2; the pending rows of
                      M5.S.1, M5.S.2, M6.S.2, V3.S.1, V3.S.2, V4, V5 and V6 fail as empty ('remove the row')
   SIGNOFF FAIL pf_cluster (not signed off): 22 passed; failed: drc; open: routing, lvs, slack, clocks,
                electrical, record

The drc deck ran on 336 of the die's 1,677 windows, as in every top run.
The failing setup endpoints, from the run's ``sta.tsv``:

.. code-block:: text

   endpoints  worst (ns)  endpoint
   4          -0.073      u_passthru/ps_out[*]/D
   8          -0.063      u_dispatch/gen_engine[*].u_table/head_ok/D
   1          -0.025      a table's clock gate ENA
   5          -0.016      u_dispatch/gen_engine[*].u_table/probe_flow[*]/D
   5          -0.015      u_dispatch/gen_engine[*].u_table/look_ctx[*]/D
   8          -0.014      u_dispatch/head_onehot[*]/D
   1          -0.014      a table's look_hit
   1          -0.003      u_collect/cand_data[*]/D

``cand_valid``'s output budget passes with 21.3 ps to spare (the global route's estimate had it at -35.5 ps).
The worst bus path (``west_q[515]`` to ``ps_out[515]``, 0.94 ns of data path) runs through 7 repair buffers between the first stage and its inverter (175 ps), 3 from the inverter to the first channel, the two dont_touch hops at 133 and 115 ps (28 to 30 fF each, where 95 um of M6 would be about 17 fF), and 5 buffers after the last channel.
The electrical misses are on the same bus: its last segments' repair buffers (worst 232.9 ps) and the channel repeaters' inputs at the end of the long hops (208.8 ps).
Against the sixth pass, the shorts fall from 233 to 24, the drc rules' markers (M4.W.3 aside) from 320 to 28, setup from -85.2 ps on 102 endpoints to -73.0 ps on 33, hold from -6.2 ps on 32 endpoints to -3.3 ps on 2, and the clock-pin slew from 8 pins at 79.7 ps to 1 at 68.2 ps; the electrical check goes from 5 pins to 47.
``signoff/pending`` now carries the seventh pass's figures, drops the eight rows that nothing fails under, and ``make signoff`` and both top configurations judge ``top9``.

What the next pass needs
------------------------

* The bus's ends and hops. The first stage's inverter should stand next to the first stage, and the segments from it to the first channel and from the last channel to the second stage need repeaters of their own at the channels' mouths rather than repair buffers along 170 um climbs. The channel-to-channel hops that still go back through the spine need either a reserve that keeps them over the engines or repair that may buffer them (they are dont_touch now, so nothing mends their slew).
* The router's last 108 markers: more passes (allowed from commit 35161b2), or a reroute of the routed database that works only on them; 87 lie in the header unit, where the sixth pass also left 81.
* The ``head_ok`` family (-62.6 ps at sign-off, -5.7 ps on the global route's estimate), whose loss between the two is now not at a marker edge and has not been traced.
