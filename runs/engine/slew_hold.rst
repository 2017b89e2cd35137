Engine scan enable slew and hold margin
=======================================

The routed engine of ``route.rst`` had two open flow items.
One net of the scan enable tree was at 210.6 ps at the slow corner, over the 160 ps limit, and 79 pins were over the 110 ps that B0 needs.
Hold at the fast corner was +4.8 ps, short of the 10 ps margin planned for B0.
This run rebuilt the engine to GDS with ``make engine-place engine-cts engine-grt engine-route engine-finish`` on 8 threads, in 37 minutes.
Synthesis ran again too, because the flow SDC is one of its inputs, and gave the same 18,116 cells.
Every sign-off check of the timing, layout, deck and logic groups passed.

Scan enable tree
----------------

All 15 pins over 160 ps were loads of one net, driven by a ``BUFx6f``.
It had 16 loads and an estimated 67 ps after the clock tree, and 29 loads spread over 60 um after global route.
The only step between them that joins two nets is buffer removal in the setup repair at global route:

.. code-block:: text

   repair_timing -setup_margin 0 -hold_margin 10 -repair_tns 100 -verbose
   [INFO RSZ-0059] Removed 1 buffers.

The flow SDC left ``scan_en`` free, with the 55% input budget of a functional input, so its tree was timed in one 943 ps cycle.
Under those constraints the paths from ``scan_en`` were the engine's worst setup paths, and setup repair shortened them:

.. code-block:: text

   u_ctx.g_ctx[20].started_q$_SDFFE_PP0P_/SE (SDFHx1_ASAP7_75t_L) 1046.18 1039.33    6.86 (MET)
   u_walk.s4_default_match$_DFF_P_/SE (SDFHx1_ASAP7_75t_L) 1053.75 1046.51    7.24 (MET)

``scan_en`` changes only between shift cycles of 10 ns, and both sign-off modes hold it constant.
The flow SDC now checks its setup over ten cycles (``set_multicycle_path -setup 10``, with ``-hold 9`` to keep hold at the launching edge), so repair leaves the tree as placement built it.

Wire estimate
-------------

The merged net was estimated at 131.7 ps with placement parasitics and extracted at 210.6 ps.
A fit of the routed engine's extraction (wire length per layer from the DEF against each net's resistance and capacitance in the sign-off SPEF, 8,153 nets) shows where the platform's figures fall short:

.. list-table:: Signal wire RC, platform against extraction
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Layer
     - Platform (ohm/um)
     - Extracted (ohm/um)
     - Platform (fF/um)
     - Extracted (fF/um)
   * - M2
     - 46.2
     - 81.0
     - 0.185
     - 0.169
   * - M3
     - 36.3
     - 37.6
     - 0.154
     - 0.165
   * - M4
     - 20.3
     - 20.9
     - 0.189
     - 0.140
   * - M5
     - 19.3
     - 19.5
     - 0.172
     - 0.142
   * - Placement estimate
     - 32.3
     - 47.5
     - 0.173
     - 0.163

M2 resistance is 1.75 times the platform's, and the single figure that placement and the tree stage use is 1.5 times low.
``flow/engine/parasitics.tcl`` now sets the fitted figures for every signal net.
Clock wires keep the M5 estimate, because the tree's estimated mean arrival (219.8 ps) is already above the extracted latency (203.7 ps).

Repair targets
--------------

The flow SDC now sets the 110 ps limit of B0 itself, and ``SLEW_MARGIN`` is 15, so repair aims at 93.5 ps.
Before, the SDC kept A0's 160 ps with a margin of 32%, which served ``repair_design`` but let setup and hold repair make nets worse up to 160 ps.
``HOLD_SLACK_MARGIN`` is 15 ps, because the extracted hold had come out 5.2 ps below the global-route estimate.
This time it came out 3.5 ps below (+15.0 ps at global route, +11.5 ps extracted).
The flow's final report reads the SPEF at each corner and gives the same hold slack as sign-off.

Results
-------

.. list-table:: Routed engine, sign-off figures unless marked
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - Before
     - After
     - Target
   * - Worst data slew, SS
     - 210.6 ps
     - 102.5 ps (``cand_data[1]``)
     - 160 ps, 110 ps for B0
   * - Pins over 160 ps, pins over 110 ps
     - 15, 79
     - 0, 0
     - 0
   * - Worst scan enable slew, SS (flow's timer)
     - 210.6 ps
     - 89.8 ps
     -
   * - Setup slack, SS
     - +21.5 ps
     - +24.8 ps
     - 0 or more
   * - Hold slack, FF
     - +4.8 ps
     - +11.5 ps
     - 10 ps margin for B0
   * - Hold buffers (flow)
     - 1,119
     - 1,603 (3.8% of cell area)
     - under 8%
   * - Placed cells
     - 20,603
     - 22,177
     -
   * - Utilization
     - 55.1%
     - 56.1%
     - 53% at the start
   * - Clock latency and skew, SS
     - 204 ps, 35 ps
     - 204 ps, 31 ps
     - 100 ps skew
   * - Port registers off the mean arrival
     - 12.5 ps
     - 12.3 ps
     -
   * - Clock pin slew
     - 26.8 ps
     - 32.0 ps
     - 60 ps
   * - Global-route overflow, router markers, DRC beyond stock
     - 0, 0, 0
     - 0, 0, 0
     - 0

``signoff run signoff/pf_engine.toml --only timing,layout,decks,logic`` passed placement, grid, size, structure, equiv, rtl, crossings, macros, parasitics, electrical, slack, corners, clocks, sdc, constrained, exceptions, routing, lvs and drc.
Its only failure was the pending row for the scan enable slew, which no longer had anything under it and was removed.
``power`` and ``ir`` stay open, because the workload run of the cluster bench fails on the RTL.
The DRC deck ran on 36 of the die's 162 windows, and ``rtl`` rests on random simulation for 20 of its 10,799 compare points, as before.
The setup slack at SS and the hold slack at FF both rest on the SRAMs' typical-only Liberty, so the figures for paths through them are estimates.
