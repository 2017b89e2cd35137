Third pass of the top to GDS
============================

This pass takes the RTL of commit 0457d83, which is the frozen RTL, through the flow of commit d4e0026 with the engine views of the signed-off engine.
The spine is 60 um high and the unit fences are sized at 45% of their synthesized area.
Global routing reserves less of M4 and M6 (``flow/cluster/grt_pre.tcl``), which the variant ``top3g`` adds to the database of the variant ``top3`` after its clock tree.
You can repeat it with::

   make cluster-synth cluster-floorplan cluster-place cluster-cts cluster-grt NUM_CORES=8 FLOW_VARIANT=top3g
   make cluster-route NUM_CORES=13 FLOW_VARIANT=top3g
   make cluster-finish cluster-picture NUM_CORES=8 FLOW_VARIANT=top3g

Why the spine grew
------------------

The second pass (``route_top2.rst``) placed the header unit, dispatcher and collector at 71% to 80% density in a centre fence 265 um wide, with 21,038 buffers (3,109 um²) in the spine, and global routing kept 1,140 congested edges after 40 rounds, every one of them horizontal.
The fences were sized on the synthesized area, and resize and repair add about a third to it.
At 45% of the synthesized area, the centre fence is 305 um wide (x = 37.6 um to 342.9 um) and the pass-through columns stand at x = 31.2 um and 358.2 um.
The spine grew from 55 um to 60 um, which adds 9% to the horizontal tracks across it, and the die from 415.5 um to 420.5 um in height.

Placement and clock tree
------------------------

Timing is read with sign-off's functional SDC at the slow corner for setup and at both corners for hold, with placement parasitics.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Placed (ideal clocks)
     - After the tree and its repair
     - Global route and its repair
   * - Setup WNS
     - -19.7 ps
     - -44.4 ps
     - -42.7 ps
   * - Setup TNS
     - -0.02 ns
     - -0.17 ns
     - -0.11 ns
   * - Failing endpoints
     - 1
     - 5 or more
     - 4
   * - Hold WNS
     - 
     - +9.6 ps
     - +9.5 ps (flow SDC)
   * - Logic cells
     - 67,524
     - 73,883
     - 75,082
   * - Hold buffers added
     - 
     - 3,886
     - 704

Every failing endpoint is a ``head_ok`` register of a dispatcher table (engines 2, 3, 6 and 7).
Their paths start at the dispatcher's ``head_valid`` register, run through the advance logic shared by the eight tables and end in each table's own check, about 25 cells deep.
About 50 ps of the loss is clock skew: ``head_valid`` hangs on a leaf that the tree clocks at 466 ps, and those ``head_ok`` registers on leaves at about 390 ps.
The tree hung the engines' clock pins 19 to 48 ps after the top registers' mean of 429.6 ps at the slow corner.

Global route
------------

With the platform's reservation of 25% on every layer, the congested edges fell from 554 after 5 rounds to 159 after 25 and the run was stopped.
Every overflow was horizontal, in the spine west of the centre channel, where the header unit and the pass-through bus share the tracks.
M4 and M6 carry no cell pins there, so ``grt_pre.tcl`` reserves 15% of M4 and 10% of M6 and keeps 25% on M2.
The overflow then cleared after 11 rounds:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1251393        355129           28.38%             0 /  0 /  0
   M3             1584882        342713           21.62%             0 /  0 /  0
   M4             1351202        428328           31.70%             0 /  0 /  0
   M5             1171717        112107            9.57%             0 /  0 /  0
   M6             2033361        243735           11.99%             0 /  0 /  0
   M7             2872950          9815            0.34%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1013693 um

The stage then repaired slew, setup on the worst 5% of failing endpoints, and hold to 10 ps at the fast corner (704 buffers), in 36 minutes in all.

Detailed route
--------------

A first detailed route started at 16:52 on ten threads and was stopped, unfinished, in its sixth pass.
The route that stands started again from the same ``5_1_grt.odb`` on 13 threads, with the passes capped at 0 to 5 (``DETAILED_ROUTE_END_ITERATION = 5`` in ``flow/cluster/config.mk``), so that the pass to GDS could finish.
Both runs left the same count after each pass, so the router repeats exactly here.
It took 3 h 38 min, at a peak of 23 GB:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Pass
     - Minutes (13 threads)
     - Violations
     - Routing mode
   * - 0
     - 31
     - 42,036
     - all nets
   * - 1
     - 43
     - 12,778
     - rip up all
   * - 2
     - 36
     - 11,399
     - rip up all
   * - 3
     - 42
     - 2,378
     - markers only
   * - 4
     - 33
     - 1,240
     - markers only
   * - 5
     - 28
     - 811
     - markers only

The 811 violations that stand in the routed database, by layer (``5_route_drc.rpt``):

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     M6
   Corner Spacing       0      0      0      0      0      0      0      1      0
   CutSpcTbl            0      0      0      0     25      0     17      0      0
   EOL                  0     26      0     10      0     17      0      4      0
   Metal Spacing        7     43      0    125      0     53      0     10      6
   Recheck              0     14      0      6      0      0      0      0      0
   Short                0     87      7     40      0     52      0      2      0
   eolKeepOut           0     93      0     45      0     97      0     24      0

Total wire length is 873,913 um.
Nearly all markers lie in the spine, on M2 to M4.
The smaller reservation on M4 lets global routing fill the spine's M4 more than detailed routing can use, which is the likely reason that pass 2 gained so little and that each pass takes most of an hour.
The next pass of the top should lower the spine's M2 to M4 demand before routing (25% on M4 with a wider centre fence, or a taller spine) rather than add passes.

Final report of the routed top
------------------------------

``make cluster-finish FLOW_VARIANT=top3g`` filled the rows, extracted the routed wires (``6_final.spef``), merged the engine's GDS and wrote ``6_final.gds``; the final report (``6_final_report.rpt``) reads them with sign-off's functional SDC, slow corner for setup and both for hold:

.. code-block:: text

   Cells: 75082 logic cells (12973 flops), plan 17000
   SLVT: 4631 cells, 6.2% (limit 35%)
   Utilization: 85.4% of a 366.66 x 410.13 um core (cells, taps and macros)
   Setup at the slow corner
   wns max -110.42
   tns max -1031.34
   Hold, propagated clock
   wns min -1.22
   tns min -1.84
   max slew
   cand_data[20]                         160.00  597.63 -437.63 (VIOLATED)
   Slew: 508 pins over the repair target of 110 ps

The worst setup path is the same as at global route, ``head_valid`` to the ``head_ok`` register of table 3, but extracted it reads -110.4 ps against -42.7 ps on the estimate: the launch clock arrives at 455.1 ps and the capture clock at 361.6 ps, 93 ps of skew against the path, and the path's long buffered nets across the dispatcher are slower than estimated.
The two hold misses (-1.22 ps on a collector scan input, -0.62 ps on a pass-through register) are smaller than the 10 ps margin that repair aimed at, so they most likely come from the difference between the estimate that repair used and the extraction.
The slew misses are the long output nets that the closure ECO buffers, and their neighbours.

.. image:: pf_cluster.png
   :width: 400

The picture (``make cluster-picture``, from ``6_final.gds``) shows M4 (red), M5 (purple), M6 (green), M7 (blue) and the M8/M9 grid (grey): the spine's horizontal M6 buses across the middle with M4 and M7 among them, the engines' M5 straps in the north row (R0) and south row (MX), and a few top nets on M6 over the north-west engine.

Closure ECO
-----------

The four ``head_ok`` misses come mostly from skew, and ``head_valid`` has 287 ps of setup slack at its own input, so the closure ECO (``flow/cluster/eco.tcl``, ``make cluster-eco``) works on the clock first.
It hangs ``head_valid`` one level higher in the register tree, puts a BUFx2 into the clock pin of the ``head_ok`` registers of tables 2, 3, 6 and 7, and then repairs hold to 10 ps at the fast corner.
The ``head_ok`` registers' paths among themselves keep their slack, since all four move together, and their paths to other registers had 58 ps or more.
Two levels up instead of one gained less (13 ps against 18.5 ps), because the higher net is farther away and its added load delayed four subtrees, with 27 hold repairs.

The same stage fixes the output slews.
The output buffers of ``hdr_ready``, ``pay_ready``, ``cand_valid`` and ``cand_data`` sit with their logic in the spine, up to 200 um from their pins on the north and south edges, and repair_design at global route left those 51 nets at 310 ps to 362 ps.
The ECO puts three BUFx4f repeaters on each, at even steps along the centre channel.

Tried on the global-route database, with placement parasitics and without its routing steps (``ECO_PLACED_ONLY=1``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before
     - After
   * - Worst ``head_ok`` setup (tables 3, 7, 6, 2)
     - -42.7, -32.8, -23.6, -8.6 ps
     - -3.8, +6.1, +15.3, +30.3 ps
   * - Worst path from a ``head_ok`` register
     - +13.6 ps
     - +9.6 ps
   * - Output slews over 160 ps
     - 51
     - 0
   * - Hold WNS (flow SDC)
     - +9.9 ps
     - +10.0 ps
   * - Cells added
     - 
     - 189 (153 repeaters, 29 slew, 3 hold, 4 clock)

Five ``clkbuf_engine`` inputs stay at 126 ps to 166 ps of slew on the clock nets to the engines, which repair_design does not touch.
The ECO legalizes only its new cells, with every other cell locked, and routes again only the nets of new cells and the clock nets whose pins moved.

Sign-off of the routed top
--------------------------

``signoff run signoff/pf_cluster.toml -j 12 -D variant=top3g`` ran every check on the routed top (commit a4a66c1, 37 minutes): ``SIGNOFF FAIL``, 20 checks passed, 4 not applicable, and gatesim, routing, power, ir, drc, lvs, slack, clocks, electrical and record failed.
Both modes (``func`` and ``shift``) were timed at SS, TT and FF.

.. code-block:: text

   PASS  lock, design, bench, coverage, mutants, size, equiv, rtl, structure, crossings, placement, macros,
         grid, corners, parasitics, sdc, constrained, exceptions, levels, goals
   FAIL  slack        setup/func/SS -0.11042 ns, 57 of 27214 endpoints; hold/func/FF and hold/shift/FF -0.00122 ns, 5 endpoints
   FAIL  electrical   slew/*/SS 54 pins over; worst cand_data[20] 0.5976 ns (at most 0.16)
   FAIL  clocks       slew/func/TT and slew/shift/TT 81.056 ps (at most 60), 9 of 12973 pins
   FAIL  routing      router markers as in the route's report; shorts: 170
   FAIL  lvs          wells: 2280 n-wells reach no tap; shorts: 84
   FAIL  drc          V6.S.1-2-3 187885, M4.W.3 5686, M6.W.2 1721, M4.AUX.3 44, M4.S.2 34, M4.S.1 26, V4.S.1-2-3 10, M5.S.2 8, M6.S.1 4
   FAIL  gatesim      0 of 22: the engine's RTL assertions fire from random and all-ones starts
   FAIL  power        the workload ran pclk at 0.4 ns during its table loads
   ERROR ir           no workload power (the same cause)
   ERROR record       no row for pf_cluster in runs/signoff.csv

Two failures came from the configuration and were mended at once: the APB bridge's crossings and the two ignored address bits were not listed (``structure`` and ``crossings`` failed in a first run that was stopped; both pass in this one), and the power run's APB clock.
The bench now takes ``+apb_slow``, which holds pclk at 5 ns, and the top's ``[power]`` names the workload's traffic window.
``signoff run ... --only power,ir`` on commit f018ac7 then passed power and failed ir:

.. code-block:: text

   PASS  power        4 of 4 items passed; activity from 94333 to 99609 ns of the run's 102085
   FAIL  ir           drop/VDD: 3.365 % (at most 1.5), 23.6 mV at u_engine_0 (48.306, 327.78)
                      drop/VSS: 3.1909 % (at most 1.5), 22.3 mV at u_engine_7 (331.746, 92.611)
   figures: power_mw=449.5

Power (449.5 mW, each engine counted at its own run's 51.43 mW) rests on the SRAMs' typical-only views and is an estimate.

What each miss needs, in the order of the next pass:

- drc: 187,885 of the markers are V6 spacing in the grid's stacked vias from M5 to M8 (pdngen's default cut pitch), and 1,721 are the M6 landing pads of those stacks under the 1.6 um M8 straps. The grid needs a cut pitch that the deck accepts, or M6 and M7 straps of its own, before placement.
- routing, lvs shorts and the smaller drc counts: the spine's unfinished route. The spine's M2 to M4 demand has to fall (a taller spine, or the 25% M4 reservation with a wider centre fence).
- slack and electrical: the closure ECO on the routed database (``make cluster-eco``), below.
- ir: the top is fed only at its seven M9 pin shapes per rail; the chip's bump plan has to be given as sources, or the top needs more M9 pins.
- gatesim: the engine's accounting assertions need a guard on a reset having been seen, since its reset input is a register copy at the top that starts random. That is an RTL change, with this failing test as its reason, and the engine's sign-off must run again with it.
- clocks: nine collector clock pins at 81 ps at typical need a leaf split or a stronger leaf driver.
- lvs wells: the places listed lie inside the north-east engine, whose own run passes wells on the same GDS; whether every one of the 2,280 lies inside an engine was not traced.
- M4.W.3 (5,686 markers along the north engines' south edge) was not traced either.

Own checks on the routed top (``make checks-cluster CLUSTER_VARIANT=top3g``): the scan shift passes through all nine chains (39,753 flops, every bit intact after its chain's length), and no control output is unknown after reset (5 outputs, 200 cycles).

Closure ECO on the routed database
----------------------------------

``make cluster-eco FLOW_VARIANT=top3e`` ran on a copy of the routed ``top3g`` (10 threads).
On the routed database, with placement parasitics, it read the same four ``head_ok`` misses as at global route (-42.7 ps worst) before its edits and -3.8 ps after them, added the same 189 cells, and routed 275 nets again.
Its first detailed route stopped at the start with DRT-1231 (``Pin u_apb/bytes_q\[16\]$_SDFF_PP0_/SI does not have access point``), on a register that the edits did not touch.
The stage now also frees the nets of every cell within a micron of a new one, reads such pins from the router's messages and frees their nets, and routes again up to three times (``flow/cluster/eco.tcl``).
A second attempt (``make cluster-eco NUM_CORES=8 ECO_ROUTE_END_ITERATION=0 FLOW_VARIANT=top3e``) freed 1,116 neighbours' nets, 1,391 in all, and stopped at the same pin with DRT-1231 after 28 minutes; no further net could be freed, since that pin's net was already among them.
So the pin has lost its access points to a new cell beside it, not to an old wire, and freeing wires cannot mend it: the new cells need room beside their neighbours' pins when they are legalized (placement padding for the new cells, or a check of pin access before routing).
The ECO's routed mode has therefore not finished once, and no ECO database, GDS or sign-off exists.
Its first report also gave a worst setup slack of -246.5 ps over all path groups on the placement estimate, which the ``head_ok`` listing does not show; that path was not examined.
