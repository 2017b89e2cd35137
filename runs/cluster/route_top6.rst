Sixth pass of the top
=====================

This pass takes the frozen RTL (commit 0457d83) and the signed-off engine through the flow variant ``top8``, the default of ``make signoff``.
It was built by ``make signoff`` in a fresh clone on a machine whose build folder was empty, so that the engine, its views and the top all came from committed files.
The run was stopped twice by hand after the top's clock tree and resumed there with a fix to the engines' clock taps (below); the engine's flow and the top's synthesis, floorplan and placement are those of the first start (commit 251f89b), the clock tree onwards that of commit d160460.
``runs/make_signoff.rst`` has the stage times.

Against the fifth pass (``route_top5.rst``) it changes four things:

* The head fence is sized at ``HEAD_DENSITY`` 0.33 instead of 0.45, 68.6 um wide (x = 156.0 to 224.6 um) instead of 49.6 um.
* The candidate output registers (``cand_valid`` and the 48 ``cand_data`` bits) join the head fence, at the mouth of the south centre channel that leads to their pins; in the east fence ``cand_valid`` had missed its output budget by 17.3 ps.
* Each engine's clock buffer takes only a tap whose input slew is within ``ENGINE_TAP_SLEW`` at the slow corner, directly or through a repeater (``flow/cluster/engine_taps.tcl``).
* Global routing tries its reserves for the detailed router in short trial routes and stops the stage if the least still overflows (``flow/cluster/grt_pre.tcl``).

Placement
---------

.. code-block:: text

   spine: 49 candidate output registers for 49 outputs join the head fence
   spine: head box x 156.0 to 224.6, y 182.2 to 238.1
   spine: head fenced, 8040 cells, 1265 um2
   spine: west fence at 0.39 of the synthesized area (UNIT_DENSITY 0.45)
   spine: east fence at 0.47 of the synthesized area (UNIT_DENSITY 0.45)

The placement's own repair (``repair_place.tcl``, ideal clocks) took setup from -288.6 ps after the resize stage to -33.1 ps on one endpoint (``3_5_place_dp.log``); the fifth pass's placement met with ideal clocks.

Engine clock taps
-----------------

The goal of each engine's clock pin is the top registers' mean arrival less the engine's insertion (410.0 - 175.6 = 234.4 ps at the slow corner, placement parasitics).
Three tap rules were tried on this placement, each by rebuilding the clock tree stage:

.. list-table:: Engine clock pin arrival in ps (goal 234.4), and the engines' registers against the top's mean once all taps are in
   :header-rows: 1
   :widths: 34 8 8 8 8 8 8 8 8 10

   * - Rule
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - Registers against the top
   * - Direct taps only, input slew within 60 ps
     - 314.8
     - 252.2
     - 239.2
     - 287.0
     - 299.9
     - 243.4
     - 237.7
     - 288.9
     - not measured (stopped)
   * - Direct or through a repeater, within 60 ps
     - 335.7
     - 278.3
     - 254.6
     - 263.9
     - 309.4
     - 254.2
     - 251.0
     - 263.5
     - -7 to +77 ps
   * - Direct or through a repeater, within 80 ps (this pass)
     - 282.0
     - 264.3
     - 256.4
     - 263.9
     - 282.1
     - 250.7
     - 256.4
     - 275.7
     - -10 to +22 ps

The first row gives each tap's measurement as it was chosen, the other two each engine's pin once all eight taps and the stage's repair are in (``4_1_cts.log`` of each try).
In the fifth pass a direct tap 30 to 40 um from its buffer left that buffer's input at 262.8 ps once routed, over the 160 ps limit.
With the slew bound alone, the corner engines (0, 3, 4 and 7), 100 um and more from the earliest tree nets, could only take late nets.
A repeater halfway to an early net gives engine 7 263.5 ps at 46.2 ps of slew, where its direct tap on the same net read 258.5 ps at 132.0 ps.
At a 60 ps bound the west engines' repeated taps came to 61.5 ps and were refused, so the bound is 80 ps on placement parasitics, half the routed limit.
Taps on the trunk nets load them: the top's own registers moved from a mean of 410.0 ps to 436.1 ps once the taps were in, so the engines' goal moved too, and the last column is what counts for skew.

Global route
------------

With the head fence at 68.6 um the global route still overflowed at its east edge, all horizontally, with the detailed router's usual reserve:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Horizontal reserve (M2, M4, M6), rounds
     - Congested places
     - Where
   * - 25%, 15%, 10%, 5 and 10 rounds
     - 501, then 464
     - x = 200 to 240 um (416 of 501 between 220 and 230 um), across the whole spine height
   * - 20%, 10%, 5%, 5 rounds
     - 399
     - the same edge
   * - 10%, 0%, 0%, 5 rounds
     - 7
     - the same edge
   * - 10%, 0%, 0%, 20 rounds (the stage's route)
     - 0
     -

The cause lies in the netlist, not in the fence's density.
On the placed database, 2,936 nets join the head fence's cells to cells of the east fence and 2,155 to the west fence (``head_ok`` cone against the rest, each buffer counted as its own net).
Counting each chain of buffers as one net, and setting each group of cells at the middle of its fence (a one-dimensional model of the spine), about 2,620 nets cross the head fence's east edge and 2,320 its west edge, against about 2,450 horizontal tracks that the 56 um spine offers at that reserve (98 cells of the routing grid with a capacity of 24 to 26 each in the congestion report).
In the same model, moving whole units between the fences (the dispatcher's other logic, the collector, the tables of each engine column) brings the larger of the two edges to about 2,100 only when the head fence grows to 146 to 195 um, which is the whole-span centre fence of the fourth pass and its 25-cell ``head_ok`` paths.
A wider head fence therefore does not free the edge; the stage routes with 10%, 0% and 0% (``flow/cluster/grt_pre.tcl``), and the stage's route no longer allows congestion, so that an overflowed route stops the stage.
The edge's capacity would need more spine height, or the horizontal M6 over the engines, which the power mesh of the fifth pass takes a third of (0.544 um straps every 3.2 um per pair) and which the global router left unused (M7 0.19%, M6 13.3% of the whole).

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1476826        384676           26.05%             0 /  0 /  0
   M4             1630346        501074           30.73%             0 /  0 /  0
   M6             1836934        244691           13.32%             0 /  0 /  0
   M7             1532020          2846            0.19%             0 /  0 /  0
   Total          9232874       1576999           17.08%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1054733 um

The stage took 29.6 min on 12 threads.
Its repair added 601 hold buffers on 491 endpoints.
The database was timed with sign-off's functional constraints and the propagated tree on placement parasitics (``report_placed.tcl`` into ``5_grt_report.rpt``):

.. code-block:: text

   Setup at the slow corner
   wns max -14.51
   tns max -21.45
   u_dispatch/gen_engine[4].u_table/head_ok$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1327.92 1342.43  -14.51 (VIOLATED)
   cand_valid (output)                  1001.31 1008.25   -6.94 (VIOLATED)
   Hold, propagated clock
   wns min 0.00
   u_collect/store[721]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  274.51  284.12    9.61 (MET)
   load_slew81247/A                      160.00  207.77  -47.77 (VIOLATED)
   Slew: 30 pins over the repair target of 110 ps

Against the fifth pass at the same point (-2.1 ps on one ``head_ok`` endpoint, ``cand_valid`` +7.4 ps), setup is 12.4 ps worse.
The ``head_ok`` path now runs from ``head_valid`` through 23 cells, two of them wire buffers (``wire71050`` and ``wire71049``, 65.6 ps together) out to the table of engine 4, whose logic stands in the west fence.
The ``cand_valid`` register stands at the head fence's east edge (x = 223.1 um), next to the collector that feeds it, but the path to its pin does not start there: an inverter of the collector feeds the port's output buffer ``output818``, which the placer drew into the east fence at x = 305.8 um, and a wire buffer at x = 273.3 um brings the net back to the channel's mouth at x = 191.6 um, where five ``BUFx4f`` repeaters 60 um apart (240 ps of the path's 555 ps) take it about 180 um south to the pin.
The register's move alone therefore gained nothing; the output buffer must stand at the channel's mouth too.

Detailed route
--------------

The route ran its nine passes (``DETAILED_ROUTE_END_ITERATION`` 8) in 2 h 19 min on 12 threads, beside the engine's lane on 3, and peaked at 23.8 GB:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Pass
     - Violations, sixth pass
     - Fifth pass (passes 0 to 4 only)
   * - 0
     - 50,324
     - 50,043
   * - 1
     - 18,293
     - 19,425
   * - 2
     - 17,501
     - 16,475
   * - 3
     - 6,011
     - 5,083
   * - 4
     - 4,102
     - 3,154
   * - 5
     - 3,479
     -
   * - 6
     - 3,005
     -
   * - 7
     - 2,785
     -
   * - 8
     - 2,412
     -

The route does not converge: the last four passes removed 10 to 15% of the markers each.
Of the 2,412 markers left, 2,237 lie between x = 220 and 240 um, at the head fence's east edge (224.6 um), and 81 in the header unit (x = 40 to 80 um, 357 in the fifth pass).
By type they are 883 end-of-line keep-outs, 865 shorts, 295 metal spacings, 183 end-of-line spacings and 145 cut spacings; by layer 1,052 on M2, 704 on M4 and 337 on M3.
``make cluster-route`` failed on them, as it should, and ``make signoff`` stopped the top there (``signoff-cluster-flow failed after 169 min``).
The marker count is what the global route's cut at that edge predicts (section *Global route*): the detailed router has no reserve left on the horizontal layers where about 2,600 nets cross 56 um of spine.

Finish and sign-off
-------------------

``make signoff`` stops the top at ``cluster-route``, so the finish steps were run by hand as ORFS steps of the variant (``do-5_3_fillcell`` to ``do-gds``), followed by ``signoff run signoff/pf_cluster.toml -D variant=top8 -j 12``.
The finish steps took 13 min on 12 threads.
The sign-off ran on the clone's tree of commit 2fa9f63, whose ``signoff/pending`` still held the fifth pass's rows (46 min on 12 threads):

.. code-block:: text

   PASS  size, design, placement, structure, crossings, grid, equiv, bench, coverage, parasitics, corners, rtl,
         macros, gatesim, power, exceptions, constrained, sdc, ir, mutants
   FAIL  slack        setup/func/SS -0.085188 ns, head_valid to gen_engine[4] head_ok, 102 of 27214 endpoints miss,
                      1.969 ns in all; hold/func/FF -0.006158 ns, look_beat[25] to head_data[11] SI, 32 endpoints;
                      output_setup passes, so its pending row is to be removed
   OPEN  electrical   slew/func/SS 5 pins over; worst table 7 gen_ctx[9] clock gate SE 0.1718 ns
   FAIL  clocks       slew/func/TT 79.689 ps (at most 60), u_collect/out_engine_q[0]/CLK; 8 of 12973 pins over
   OPEN  lvs          shorts: 233
   OPEN  routing      4 of 33 items passed: the router's markers by rule
   PASS  ir           static, VDD and VSS at the 280 bump points
   FAIL  drc          M4.W.3 5329, M4.S.2 100, M4.AUX.3 74, M4.S.1 54, M6.S.1 50, V4.S.1-2-3 11, M6.AUX.3 10,
                      M6.S.2 6, V5.S.1-2-3 4, V6.S.1-2-3 4, M5.S.1 2, M5.S.2 2, V3.S.2 2, V3.S.1 1; M2.S.6 passes
   SIGNOFF FAIL pf_cluster (not signed off): 22 passed; failed: drc, slack, clocks; open: routing, lvs, electrical,
                record

Against the fifth pass: ``cand_valid``'s output budget now passes, and the engine clock buffers' inputs are off the slew list, where the worst had been 262.8 ps; setup is 16.8 ps worse (-85.2 against -68.4 ps, 102 endpoints against 51), along the same edge where the router's detours are; hold at FF misses by 6.2 ps on 32 endpoints in the dispatcher (queue and look beats to ``head_data``), which the fifth pass met; and 8 clock pins exceed the 60 ps clock-pin slew at typical, which the fifth pass met.
The hold and clock-pin misses have not been traced yet.
Every drc rule but M4.W.3 (the SRAM pins inside the engines, a tool item) fails where the router's markers lie, almost all at the head fence's east edge.
``signoff/pending`` now carries the sixth pass's figures, drops the rows of the output budget and M2.S.6, and adds rows for hold, the clock-pin slew and M5.S.1.

What the next pass needs
------------------------

* Horizontal capacity at the head fence's east edge, or fewer nets across it. The global router leaves M7 and most of M6 over the engines unused; a sparser M6 mesh over the engines next to the spine, or a spine taller than 60 um within the outline goal, would add tracks across the cut. The cut's own count could fall if the logic that feeds both sides of the head fence were duplicated per side, which is an RTL change and needs its reason recorded.
* The candidate port's output buffer at the mouth of the south centre channel, beside the output register, so that ``cand_valid`` does not detour into the east fence (``port_repeaters.tcl`` places the repeaters only).
* Larger, fewer repeaters down the candidate channel (five ``BUFx4f`` 60 um apart take 240 ps).
