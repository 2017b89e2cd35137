Fifth pass of the top
=====================

This pass takes the frozen RTL (commit 0457d83) and the signed-off engine through the flow variant ``top7``.
It changes the spine's fences, the power grid over the engines, the clock tree's spacing rules and the engines' clock taps, and moves the output repeaters and the extra hold repair ahead of detailed routing, against the misses of the fourth pass (``route_top4.rst``).
You can repeat it with::

   make cluster-synth cluster-floorplan cluster-place NUM_CORES=8 FLOW_VARIANT=top7
   make cluster-cts cluster-grt NUM_CORES=10 FLOW_VARIANT=top7
   make cluster-route NUM_CORES=12 FLOW_VARIANT=top7

Spine fences and the head_ok loop
---------------------------------

In the fourth pass the dispatcher's eight tables spread over 156 um of the whole-span centre fence, and the ``head_ok`` loop (each table's ``head_ok`` register, through ``take``, ``advance`` and every table's next ``head_ok``) ran 25 cells deep, 13 of them buffers, for -159.0 ps at sign-off.
Every table is both a start and an end of the loop, so skew alone cannot mend it.

``flow/cluster/spine.tcl`` now collects the fan-in and fan-out cones of the eight ``head_ok`` registers among the spine's units (7,991 cells, 1,248 um2 synthesized) and fences them in a 50 um box at the spine's centre (x = 165.5 to 215.1 um, sized at ``HEAD_DENSITY`` 0.45).
The rest of the spine's units stand in two fences beside it, with the header unit and the tables of the two west engine columns to the west (0.36 of the box's area) and the collector, the tables of the east columns and the rest of the dispatcher to the east (0.44).

A first try (``top6``) kept the rest in one fence of two boxes around the head fence.
The global placer took that fence as one box over both, the detailed placer then moved 3,491 cells more than 30 um (HPWL +39%), and setup after legalization fell from +12.1 ps to -316.5 ps.
With two fences of one box each, legalization moved cells 43.8 um at most and HPWL grew 2%.

.. list-table:: Placement with ideal clocks (``3_place_report.log``, ``3_worst_paths.log``)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Fourth pass (``top5``)
     - Fifth pass (``top7``)
   * - Setup WNS, TNS
     - -95.5 ps, -0.32 ns
     - 0.0 ps, 0.0 ns
   * - Worst ``head_ok`` path
     - -95.5 ps, 25 cells (13 buffers), 156 um
     - +2.0 ps, 19 cells (6 buffers), 43 um
   * - Failing registers
     - 10
     - 0

A clock-gate margin at legalization (``set_placement_padding -masters`` on the ICG cells) stopped the detailed placer with a segmentation fault inside ``placeGroups`` on this design, so the header's clock gates are not spread by padding; their root nets lose the double spacing instead (below).

Power grid over the engines
---------------------------

The drop analysis loads each engine pin at its midpoint, so an engine's 73 mA enters the grid along one row, 20 to 30 um from the nearest bump row of its rail.
Every layer from M5 to M9 has about 0.4 ohm a square in sign-off, and in the fourth pass only the M9 bundles carried that current north and south.
The top routes almost nothing over the engines on M6 and M7 (0.22% of M7 in the fourth pass, whose pins all leave through the centre channels), so ``flow/cluster/pdn.tcl`` now puts a mesh there in the engines' macro grid: 0.544 um M6 straps tied to every engine M5 pin, and 0.544 um M7 straps running north and south, tied to M6 and to the M8 straps.

Each grid was rebuilt on the routed fourth pass (``pdngen -ripup``, then the grid's ``pdn.tcl``) and judged with ``signoff run signoff/pf_cluster.toml --only power,ir`` (449.7 mW, an estimate on the typical-only SRAM views).
The drop maps are in ``runs/cluster/drop/`` (``flow/cluster/drop_map.py``, VDD left and VSS right, red at the 1.7% limit).

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Grid over the engines
     - Trial
     - VDD drop
     - VSS drop
     - Map
   * - None (fourth pass)
     - ``top5``
     - 3.61%
     - 2.79%
     - ``top5.png``
   * - M6 every 3.2 um, M7 every 2.4 um per rail pair
     - ``irt1``
     - 1.81%
     - 1.66%
     - ``m7_2p4.png``
   * - M6 every 3.2 um, M7 every 1.8 um (this pass)
     - ``irt2``
     - 1.61%
     - 1.51%
     - ``m7_1p8.png``
   * - M6 every 2.0 um, M7 every 1.8 um
     - ``irt3``
     - 1.57%
     - 1.49%
     - ``m6_2p0_m7_1p8.png``

M7, which carries the current north and south, is the lever, and a denser M6 gains only 0.04 points.
The worst place is engine 0 on VDD (11.3 mV): the north-west corner engine has one VDD bump column over it, where the others have two.
1.8 um is close to the densest M7 pitch that pdngen builds with these straps (1.688 um).

Clock tree
----------

The tree builder gives every root net double spacing, and in the fourth pass 172 of the router's markers involved the header's gated clock roots, which stand together in the header's west end.
``cts_post.tcl`` now takes the rule off every clock net whose pins span less than 60 um (``CLOCK_NDR_SPAN``): 606 nets lost it and 2 kept it (the trunk).
The header's roots span 40 to 50 um each.

Each engine's clock buffer is now measured on the four tree nets whose estimate is nearest the goal, and the nearest measured one is kept (``ENGINE_TAP_TRIALS``).
The measured arrivals came out 10 to 40 ps later than the estimates, and the engines' registers now stand 10 ps early to 3 ps late against the top's mean arrival (``4_1_cts.log``, placement parasitics):

.. code-block:: text

   clock tree: registers' mean arrival 423.3 ps at the slow corner, engine insertion 175.6 ps
   clock tree: u_engine_7 clock pin at 291.7 ps, its registers at about 467.3 ps against the top's 464.4 ps
   clock tree: u_engine_3 clock pin at 279.0 ps, its registers at about 454.5 ps against the top's 464.4 ps
   clock tree: u_engine_1 clock pin at 290.2 ps, its registers at about 465.7 ps against the top's 464.4 ps

In the fourth pass the engines' taps landed 7 to 60 ps late.
The tree stage added 3,424 hold buffers (3,863 in the fourth pass).
Its setup report after the tree reads -328 ps on 105 endpoints, led by the APB unit's reset synchronizer and response registers, as in the fourth pass (-305 ps), whose routed result missed only on the ``head_ok`` family.

Global route
------------

The head fence holds the loop, but its east edge is where the tables of the east engine columns meet the head logic, and every overflow of the global route lies there (x = 200 to 220 um), all horizontal:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Horizontal reserve (M2, M4, M6), rounds
     - Variant
     - Overflow
     - Outcome
   * - 25%, 15%, 10% (fourth pass), 30 rounds
     - ``top7``
     - 911 after 20 rounds (1,120 after 5)
     - stopped by hand in round 26
   * - 20%, 10%, 5%, 10 rounds
     - ``top7``
     - 457 (8 at most on one edge)
     - the stage's first incremental route, after slew repair, ran 35 minutes without end and was stopped
   * - 20%, 10%, 5%, 10 rounds, incremental repair skipped
     - ``top7s``
     - 457
     - the incremental route around power recovery stopped with GRT-0116 (congestion)
   * - 10%, 0%, 0%, 10 rounds
     - ``top7s``
     - none after 9 rounds
     - the stage ran to its end in 28 minutes

The overflow is the head fence's own: at ``HEAD_DENSITY`` 0.45 its 50 um box took 3,743 repair buffers on top of 1,248 um2 of logic.
The next pass needs a wider head fence (about 0.33, 68 um) so that the wiring across its east edge finds room.
This pass goes on with less reserve for the detailed router on the horizontal layers, which leaves that congestion to detailed routing.
``top7s`` is a copy of ``top7``'s clock tree database, routed with the global route settings now in ``flow/cluster/grt_pre.tcl``.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Total          9232682       1550831           16.80%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1038347 um

Ahead of global routing, 201 repeaters went onto the output nets in the centre channels (``flow/cluster/port_repeaters.tcl``, one every 60 um).
After the stage's own repair, ``grt_post.tcl`` repaired hold once more with 20 ps less input delay on ``ps_in``, which put 546 hold buffers on 414 endpoints (every worst endpoint in its progress lines is a ``u_passthru/west_q`` register).
The stage's own repair had added 429 slew buffers and 548 hold buffers.

The database was timed with sign-off's functional constraints and the propagated tree on placement parasitics (``flow/scripts/report_placed.tcl`` into ``5_grt_report.rpt``):

.. code-block:: text

   Setup at the slow corner
   wns max -2.13
   tns max -2.13
   u_dispatch/gen_engine[4].u_table/head_ok$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1353.99 1356.12   -2.13 (VIOLATED)
   cand_valid (output)                  1029.69 1022.27    7.42 (MET)
   Hold, propagated clock
   wns min 0.00
   wire79867/A                           160.00  225.94  -65.94 (VIOLATED)
   Slew: 31 pins over the repair target of 110 ps

Against the fourth pass at the same point (-99.8 ps on the ``head_ok`` family), setup is within 2.1 ps of closure on one endpoint.

Detailed route
--------------

``top7s`` was routed with passes 0 to 4 (``DETAILED_ROUTE_END_ITERATION=4`` on the command line, against 8 in ``config.mk``), so that the pass and its sign-off fit one working session.
On 12 threads it took 1 h 24 min (22.9 GB at its peak), against 3 h 5 min for six passes of the fourth pass:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Pass
     - Minutes (12 threads)
     - Violations
     - Fourth pass
   * - 0
     - 17
     - 50,043
     - 38,070
   * - 1
     - 22
     - 19,425
     - 10,621
   * - 2
     - 16
     - 16,475
     - 9,113
   * - 3
     - 13
     - 5,083
     - 1,497
   * - 4
     - 10
     - 3,154
     - 641

Total wire length is 927,080 um.
The 3,154 markers left (995 shorts, 1,060 end-of-line keep-outs, 551 metal spacing) lie mostly at the head fence's east edge: 2,393 between x = 200 and 240 um, the spot where global routing overflowed with the detailed router's reserve, and 357 between x = 40 and 60 um in the header unit.
By layer they are 1,234 on M2, 821 on M4 and 646 on M3.
Only 125 of the markers involve a clock net (18 of the 357 in the header unit), where 172 of the fourth pass's 482 involved the header's gated clock roots alone.
The route therefore fails its stage (``make cluster-route`` stops on markers), and class 2 of the closure stays open: the head fence must be wider, so that global routing meets its capacity with the usual reserve.

Final report of the routed top
------------------------------

The finish stages ran as ORFS steps on the variant (``do-5_3_fillcell`` to ``do-gds``), then ``make cluster-final-report FLOW_VARIANT=top7s`` (sign-off's functional SDC, extracted parasitics):

.. code-block:: text

   Cells: 75986 logic cells (12973 flops), plan 17000
   SLVT: 5679 cells, 7.5% (limit 35%)
   Setup at the slow corner
   wns max -68.37
   tns max -1018.77
   u_dispatch/gen_engine[2].u_table/gen_ctx[5].u_gate.u_cell/ENA (ICGx1_ASAP7_75t_R) 1164.96 1233.34  -68.37 (VIOLATED)
   u_dispatch/gen_engine[4].u_table/head_ok$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1323.97 1392.04  -68.07 (VIOLATED)
   Hold, propagated clock
   wns min 0.00
   u_dispatch/head_data[39]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  319.76  320.54    0.78 (MET)
   clkbuf_engine_4/A                     160.00  262.78 -102.78 (VIOLATED)
   Slew: 778 pins over the repair target of 110 ps

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (final report)
     - Fourth pass (``top5``)
     - Fifth pass (``top7s``)
   * - Setup WNS, TNS at SS
     - -159.0 ps, -0.72 ns (10 endpoints)
     - -68.4 ps, -1.02 ns (20 endpoints)
   * - Hold WNS at FF
     - -13.8 ps (331 endpoints, ``ps_in`` to the first stage)
     - +0.8 ps
   * - Worst output pin slew
     - 382.8 ps (``cand_data[9]``)
     - under 160 ps; worst pin 262.8 ps at ``clkbuf_engine_4/A``
   * - Router markers
     - 482
     - 3,154

Setup lost 66 ps between the global route's estimate and the extraction, on the paths that cross the head fence's east edge, where the router's detours are.
The engine clock buffer's input is fed from a tree net chosen by its measured arrival, 30 to 40 um away, and its slew is over the limit; its wire needs a repeater or a nearer tree net of the same arrival.

What the next pass needs
------------------------

* A wider head fence (``HEAD_DENSITY`` about 0.33, 68 um), so that global routing meets its capacity with the usual reserve and detailed routing converges; the horizontal reserve then goes back to 25%, 15% and 10%.
* A repeater limit on the engines' clock buffer inputs (or a candidate list bounded by distance) in ``cts_post.tcl``.
* Hold margin for B0 at the fast corner: the worst hold slack is +0.8 ps with 5 ps of uncertainty, and B0's 10 ps needs the ECO's hold repair.

Sign-off of the routed top
--------------------------

``signoff run signoff/pf_cluster.toml -j 10 -D variant=top7s`` ran on the tree of commit 947aadc (43 minutes), whose ``signoff/pending`` still held the fourth pass's rows:

.. code-block:: text

   PASS  lock, placement, design, structure, grid, crossings, bench, parasitics, corners, macros, coverage, rtl,
         power, constrained, exceptions, sdc, mutants, levels, goals
   FAIL  slack        setup/func/SS -0.068373 ns, engine_q[1] to gen_engine[2] gen_ctx[5] clock-gate enable, 51 of 27214
                      endpoints, 1.001 ns in all; output_setup/func/SS -0.017258 ns on cand_valid; hold passes, so its
                      pending row is to be removed
   OPEN  electrical   slew/func/SS 15 pins over; worst clkbuf_engine_4/A 0.2628 ns, wire79867/A 0.2047 ns
   OPEN  lvs          shorts: 270
   OPEN  routing      4 of 35 items passed: the router's markers by rule
   FAIL  clocks       clock-pin slew passes, so its pending row is to be removed
   FAIL  ir           drop passes (1.61% VDD, 1.51% VSS), so its pending row is to be removed
   FAIL  drc          M4.W.3 5286, M4.AUX.3 242, M4.S.1 194, M4.S.2 106, M6.S.1 92, M6.AUX.3 60, V4.S.1-2-3 16, M5.S.2 10,
                      V3.S.2 9, V5.S.1-2-3 9, M6.S.2 6, V3.S.1 2, M2.S.6 1, V6.S.1-2-3 1; M3.W.1 passes
   ERROR size, equiv, gatesim: files.synth: there is no file build/cluster/results/asap7/pf_cluster/top7s/1_2_yosys.v
   SIGNOFF FAIL pf_cluster (not signed off): 19 passed

The synthesized netlist was missing only because ``top7s`` was copied from ``top7`` at its clock tree database; ``top7``'s ``1_2_yosys.v`` was copied in, and size, equiv and gatesim ran again on their own.
The rows of hold, clock-pin slew, the drop and M3.W.1 are gone from ``signoff/pending``, and the others carry the fifth pass's figures.
``make checks-cluster-nested CLUSTER_VARIANT=top7s`` found all 5,286 M4.W.3 markers of this run on SRAM supply pins inside the engines.
The drc markers other than M4.W.3 lie where the router's markers do, in the header unit (x = 50 to 60 um) and at the head fence's east edge.
