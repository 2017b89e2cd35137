Top placement with the engine's views
=====================================

The top RTL at commit cc86717 was placed at the planned 55 um spine against the routed engine's own abstract and timing views (82.62 x 174.96 um, Liberty at slow and fast), which replace the stand-ins of the spine check.
Its scan chains are stitched in the same run.
Every figure here comes from the flow's own timer at placement, with ideal clocks and placement parasitics, at the slow corner.

What was run
------------

You can repeat the run with::

   make cluster-place NUM_CORES=4 FLOW_VARIANT=real55 ENGINE_VIEWS=<folder with pf_engine.lef and pf_engine_*.lib>

The views were copied from ``build/engine/views`` before the run (written 01:19 to 01:21 by ``make engine-views``), so that a rebuild of the engine could not change them halfway.
``make cluster-place`` now ends with ``make cluster-place-report``, which runs ``flow/scripts/report_placed.tcl`` and ``flow/cluster/worst_paths.tcl`` and draws the picture below with ``flow/cluster/placement_map.py``.

Two placer settings had to change before the run finished
----------------------------------------------------------

The first attempt stopped in global placement:

.. code-block:: text

        800 |   0.4631 |  7.293029e+05 |  +14.78% |  6.37e-06 |
   [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing relative to minimum,
   and the HPWL has significantly worsened. Consider re-running with a smaller max_phi_cof value.

With the placer's step capped at 1.03 (``MAX_PLACE_STEP_COEF``), the second attempt got past that point but stalled.
Once the centre fence had finished at iteration 743, the wirelength of the cells outside the fences rose from 0.94 to 4.5 million um within 30 iterations, and the overflow was still 0.33 at iteration 2,270, with the density penalty growing by a factor of ten every hundred iterations.
That run was stopped.

The cause is where the engines' pins are.
They span x = 17.8 to 64.5 um of each engine's 82.62 um spine edge, so the pins of engines 1, 2, 5 and 6 lie entirely over the centre fence (x = 78.9 to 301.6 um).
The repair buffers that timing-driven placement keeps on those nets belong to no fence, so they are drawn into the fence, where they may not stand, and cannot be spread.
The stand-in abstract of the spine check spread its pins along the whole edge, which hid this.
The flow now keeps the timing-driven repairs virtual (``GPL_KEEP_OVERFLOW = 0``), so the placer still weights critical nets but adds no cells.
The repair after placement adds the buffers, and ``legalize.tcl`` puts each one in the fence that holds it.
The third attempt converged at iteration 727.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Stand-in views (spine check)
     - Engine's views
   * - Synthesized cells
     - 40,048
     - 40,048
   * - Placed logic cells, flops
     - 58,872, 10,430
     - 56,688, 10,430
   * - Repair buffers after placement
     - 12,478
     - 17,636
   * - Placed HPWL
     - 724,975 um
     - 601,305 um
   * - Setup WNS, TNS (slow corner)
     - -700 ps, -403 ns
     - -1,529 ps, -1,004 ns
   * - Failing endpoints
     - not counted
     - 2,917 in 80 registers
   * - Hold WNS (ideal clock)
     - not reported
     - -4.3 ps
   * - Unconstrained endpoints
     - 10,412 (open scan inputs)
     - 0

Note that the two setup figures are not a like-for-like comparison of the views.
The stand-in run kept the buffers of timing-driven placement, which gave its worst paths buffer trees, and this run keeps none, so its long nets carry the chains of the slew repair instead.
Placement had no ``repair_timing`` in either run, so both figures overstate what the flow will reach after the clock tree.

Worst paths
-----------

The worst 20 endpoints are all in one stage of the dispatcher, the head beat's flow-table lookup.
Each path starts at the queue's read pointer (``queue_rd``), selects the queued beat, compares its 16-bit flow tag with all 192 context tags (8 engines by 24 contexts), and reduces the 192 matches to the head registers.
``logic`` counts the cells that are not buffers, and ``span`` is the width plus height of the path's bounding box.

.. code-block:: text

   slack_ps logic     ps  buf     ps  wire span_um  startpoint               endpoint
    -1529.3    13    535   42   1702    82   213  u_dispatch/queue_rd[1]   u_dispatch/head_hit
    -1502.4    12    509   42   1702    82   213  u_dispatch/queue_rd[1]   u_dispatch/head_onehot[7]
    -1485.7    12    421   44   1777    75   210  u_dispatch/queue_rd[1]   u_dispatch/head_onehot[6]
    -1422.2    12    478   41   1658    76   201  u_dispatch/queue_rd[1]   u_dispatch/head_onehot[3]
    -1420.7    12    487   41   1649    74   192  u_dispatch/queue_rd[1]   u_dispatch/head_onehot[1]
    -1420.1    13    447   42   1694    69   210  u_dispatch/queue_rd[1]   u_dispatch/head_ctx[0]
    -1414.2    12    511   40   1615    76   208  u_dispatch/queue_rd[1]   u_dispatch/head_ctx[2]
    -1409.5    13    509   41   1620    68   213  u_dispatch/queue_rd[1]   u_dispatch/head_ctx[1]
    -1408.1    13    538   40   1578    82   201  u_dispatch/queue_rd[1]   u_dispatch/head_onehot[2]
    -1401.6    12    507   40   1609    73   204  u_dispatch/queue_rd[1]   u_dispatch/head_ctx[4]
    -1399.9    12    464   42   1648    78   219  u_dispatch/queue_rd[1]   u_dispatch/head_onehot[4]
    -1396.8    13    505   40   1609    73   202  u_dispatch/queue_rd[1]   u_dispatch/head_ctx[3]
    -1371.9    11    468   41   1618    76   191  u_dispatch/queue_rd[1]   u_dispatch/head_onehot[0]
    -1366.1    11    419   42   1654    82   222  u_dispatch/queue_rd[1]   u_dispatch/head_onehot[5]
    -1320.9    10    430   40   1609    71   204  u_dispatch/queue_rd[1]   u_dispatch/head_match[160]
    -1318.6    10    421   40   1615    72   208  u_dispatch/queue_rd[1]   u_dispatch/head_match[148]
    -1302.8    10    411   40   1609    72   202  u_dispatch/queue_rd[1]   u_dispatch/head_match[153]
    -1301.9     9    401   40   1615    73   213  u_dispatch/queue_rd[1]   u_dispatch/head_match[181]
    -1301.1     9    330   42   1694    66   211  u_dispatch/queue_rd[1]   u_dispatch/head_match[163]
    -1300.3    10    402   40   1615    73   210  u_dispatch/queue_rd[1]   u_dispatch/head_match[149]

Only 9 to 13 cells of logic (330 to 540 ps) stand on each path, against about 40 buffers (1.6 to 1.8 ns) and 70 to 80 ps of wire.
The buffers form two chains of about 20 each: one carries the read pointer to the selects of the queue's read multiplexer, and one carries each bit of the selected tag to its 192 comparators.
Each path crosses about 210 um of the 223 um centre fence, because the comparators and context registers of the flow table are spread across the whole fence.
Timing repair after the tree will turn the chains into trees, but a 16-bit broadcast to 192 comparators over 200 um, then a 192-input reduction, does not fit in 943 ps on its own.

The 2,917 failing endpoints fall into 80 registers, which group as follows:

.. list-table::
   :header-rows: 1
   :widths: 14 44 12 12 18

   * - Unit
     - Registers
     - Endpoints
     - Worst (ps)
     - Start of worst path
   * - ``u_dispatch``
     - head lookup: ``head_hit``, ``head_onehot``, ``head_ctx``, ``head_match``, ``head_data``, ``head_flow``, ``head_pend``
     - 291
     - -1,529
     - ``queue_rd``
   * - ``u_dispatch``
     - context allocation: ``busy_count``, ``busy``, the context clock gates, ``slot_*``, ``alloc_ptr``, ``live_q``
     - 463
     - -991
     - ``engine_q``, ``alloc_ptr``
   * - ``u_collect``
     - record arbitration: ``owed``, ``eng_credit``, ``count``, ``cand_data``, ``rd_ptr``, ``free_*``
     - 142
     - -826
     - ``rd_ptr``
   * - ``u_dispatch``
     - payload credits: ``credit``, ``words``, ``queue_count``, ``slot_ahead``
     - 646
     - -686
     - ``words``
   * - ``u_apb``, ``u_header``
     - registers with a synchronous reset, such as ``range_low``, ``range_high``, ``root_state``, ``perf_*``, ``tbl_*``
     - 1,318
     - -451
     - ``u_reset_sync.core_logic_q``
   * - ``u_header``
     - range match: ``hit_q``
     - 24
     - -421
     - ``dport_q``
   * - several
     - ``cmd_data``, ``cfg_rdata``, ``engine_q`` and one scan output
     - 33
     - -235
     - ``tbl_go_q``, ``core_addr``

The last group is the core reset: one register drives the synchronous reset of every register in the ``clk`` domain, and its net is repaired as slew chains across the spine, like the lookup's.
The full list is written to ``worst_paths.txt`` in the run's reports.

The picture shows the placed top with the APB block in purple, the header unit in green, the collector in orange, the dispatcher in blue, the pass-through columns in black and the cells of the 20 worst paths in red.

.. image:: placement_55um.png

Scan chains
-----------

``flow/cluster/scan_chains.tcl`` stitches nine chains once global placement has placed the cells, before the repair.
It sorts the scan flops by clock with the timer, so that no chain mixes ``clk`` and ``pclk``.
The ``clk`` flops are shared out in four equal slices by x, one for each column of engines, and each slice is split at its median y between the north and the south engine.
Chain e enters engine e at ``scan_in[e]``, leaves it at the engine's ``scan_out``, and sweeps its share of flops from east to west in 5.4 um strips, up and down in turn, to ``scan_out[e]`` on the west edge.
Chain 8 takes the ``pclk`` flops of the APB block.
The synchronizers keep their plain flops (``scan_swap.tcl`` leaves every flop named ``*sync*``), so no chain starts or ends on one.

A trace of the placed database from each ``scan_out`` back to its start gave:

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Top flops
     - Engine flops
     - Length
     - Repair buffers on the chain
   * - 0 to 7
     - ``clk``
     - 1,291 each
     - 3,349
     - 4,640
     - 18 to 48
   * - 8
     - ``pclk``
     - 84
     -
     - 84
     - 5

All 10,412 scan flops are on a chain, and 18 flops stay plain: the 12 synchronizer stages and the 6 reset stage registers of ``u_reset_sync``, which the swap keeps because their names match too.

What failed or was not checked
------------------------------

``scan_en`` has no buffer tree yet (149.9 ns slew at ``u_engine_7/scan_en``), because the flow's constraints hold it at 0 by case analysis and the repair then leaves it alone.
The top needs an implementation SDC like the engine's, with the test controls free, before the clock tree.
One chain end misses its scan output budget by 37.7 ps (from ``u_dispatch/pair_free_q[21]``), after the long run to the west edge.
Whether the 6 reset stage registers belong on a chain, as every flop but a synchronizer should, is not settled.
No chain has been shifted in simulation, the clock tree is not built, and hold is only at ideal clocks.
The engine views are from the routed engine of 01:21 and every slack rests on them.
