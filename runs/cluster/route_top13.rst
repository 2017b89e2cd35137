Thirteenth pass of the top
==========================

This pass (flow variant ``top16``) routes the twelfth pass's netlist and clock tree again, with three changes to the route stages that answer the twelfth pass's misses (``route_top12.rst``):

* The clock leaf step gives a split leaf's far group its own buffer at its middle whenever the group lies more than ``CLOCK_LEAF_REPEAT`` (40 um) from the leaf buffer, whatever its number of sinks (commit ce07d84). It did so from four sinks on before, and the collector's three ``out_engine_q`` registers, 88 um from their buffer, read 60.9 ps at TT.
* Ahead of detailed routing, each pass-through hop across an engine whose global route leaves its pins' rows by more than 2 um gets the guides of a straight hop, along the nearest row that has a free M6 track in every routing cell (``hop_guides.tcl``, commit e4d24bc).
* In the same step, the clock nets with more than 30 um of M2 runs in their guides get those runs on M4 (``clock_guides.tcl``, commit 6fee0b3).

The clock-pin step of the threshold-voltage ECO (``ECO_CLOCK_SLEW``) is off from this pass on (commit 4864d8f).

How it ran
----------

Synthesis, floorplan, placement and clock tree have the twelfth pass's inputs, so they were not run again.
Their databases, logs and reports were copied, with their dates, from the twelfth pass's variant folder into this one in the clean clone that had built the twelfth pass.
The global route stage ran on them at commit ce07d84 (``make cluster-grt FLOW_VARIANT=top16 NUM_CORES=12``, 132.8 min), and the rest of the top's flow at commit 4864d8f (``make signoff-cluster-flow SIGNOFF_VARIANT=top16 SIGNOFF_CLUSTER_THREADS=14``: detailed route, fill and extraction, threshold-voltage ECO; 153 min).
A first start of that stage at e4d24bc was stopped by hand in the router's pin access, to add the clock guides.
``make signoff`` then ran at commit f7aa08c in the same clone and found the engine's flow and the top's flow through the threshold-voltage ECO up to date; it ran both sign-offs, the own checks, the reports and views, and the B0 lanes of both levels (``make_signoff.rst``).

Global route
------------

.. code-block:: text

   clock leaves: clknet_leaf_34_clk split (4 sinks over 100.5 um); clkleaf_split_0 ... fed by clkleaf_split_0_rep
                 beside the buffer over 54.0 um, takes 2 of them
   clock leaves: clknet_leaf_68_clk ... clkleaf_split_1 fed by clkleaf_split_1_rep over 56.9 um, takes 2
   clock leaves: clknet_2_1_0_u_collect/out_clk ... clkleaf_split_2 fed by clkleaf_split_2_rep over 86.5 um, takes 5
   clock leaves: clknet_2_3_0_u_collect/out_clk ... clkleaf_split_3 fed by clkleaf_split_3_rep over 101.9 um, takes 3
   global route: 1,184,127 um, total overflow 0 (M2 30.7%, M6 19.3%)
   pass-through release: 87 nets over the limit kept held, since they cross an engine; 106 released
   repair_design: 1,729 slew violations, 2,165 buffers in 1,371 nets, 391 cells resized
   repair_timing: 55 buffers, 417 cells resized; 2,946 hold buffers
   grt_post.tcl: 856 hold buffers; worst slack max +7.42 ps, min +19.88 ps

The four split leaves now each feed their far group through a repeater.
Read on this database with the slow corner alone (global route parasitics, propagated clocks), the worst register clock pins were:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Leaf
     - Twelfth pass
     - Thirteenth pass
   * - far group of the collector's ``out_clk`` leaf (``out_engine_q``)
     - 69.5 ps
     - 15.6 ps
   * - ``clknet_2_2_0_u_collect/out_clk`` (20 ``cand_data`` registers)
     - 54.0 ps
     - 77.2 ps
   * - ``clknet_2_0_0_u_collect/out_clk``
     - 62.0 ps
     - 61.5 ps

The ``cand_data`` leaf's 30 um trunk from its buffer was on M4 in the twelfth pass and on M2 in this one (36 um of M2 guides against 5 um), although the platform's clock layers start at M4.
That is what the clock guides step takes up: 19 clock nets had more than 30 um of M2 runs, both collector leaves above among them, and their runs were moved to M4 before detailed routing.

Hop guides
----------

.. code-block:: text

   hop guides: 1056 pass-through hops across an engine, 256 of them more than 2 um off their pins' rows
   hop guides: 256 given guides along a row with free M6, 0 kept as routed
   clock guides: 19 clock nets with more than 30 um of M2 runs moved to M4

235 of the 256 hops found their row free in every cell, and 21 took the next row.
On the twelfth pass's global route the same step would have moved 273 hops, and the router's first pass read 37,413 violations on it against 37,214 without (a probe of one pass, stopped after it).
Read from the routed databases, hop by hop:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Hops across an engine (1,056)
     - Twelfth pass
     - Thirteenth pass
   * - more than 3 um above or below their row
     - 234
     - 0
   * - more than 20 um of M2 and M4
     - 16
     - 0
   * - more than 10 um of M3
     - 64
     - 0

Detailed route and ECO
----------------------

The detailed route converged in nine passes and 134.7 min on 14 threads (peak 30.3 GB), and ``cluster-route`` found no marker:

.. code-block:: text

   37288 9496 8253 707 181 35 26 26 0

``make cluster-eco-vt`` (``6_0_eco_vt.log``):

.. code-block:: text

   eco-vt before: worst setup -13.9 ps, worst hold 12.1 ps, 0 pins over their slew limit
   eco-vt skew: round 1, estimate 79.5 ps, from u_collect/cand_data[44]$_DFF_P_/CLK (426.6 ps)
                to u_dispatch/gen_engine[0].u_table/tag[302]$_DFF_P_/CLK (506.1 ps)
   eco-vt: round 1, 20 setup endpoints under the margin, 146 cells to SLVT, 0 undone for hold
   eco-vt after round 2: worst setup 6.1 ps, worst hold 12.1 ps, 0 pins over their slew limit
   eco-vt: 146 swaps

On the flow's own extraction no data pin is over A0's 160 ps, where the twelfth pass had 32 before its ECO.

After the ECO, no register clock pin is over 60 ps at TT and no data pin over 160 ps at any corner, read by the sign-off's clocks and electrical checks on this database (section *Sign-off*).

Revision B0
-----------

``make signoff`` made B0 by ``make cluster-b0-vt`` (11 min on 6 threads) from a copy of the A0 database, with B0's functional constraints (10 ps of hold uncertainty, 110 ps on every net) and the engines' B0 views:

.. code-block:: text

   eco-vt before: worst setup 6.1 ps, worst hold 7.1 ps, 76 pins over their slew limit
   eco-vt: round 1, 0 setup endpoints under the margin, 57 cells to SLVT, 0 undone for hold
   eco-vt after round 2: worst setup 6.1 ps, worst hold 7.1 ps, 54 pins over their slew limit
   eco-vt: 57 swaps

All 57 are slew swaps (``b0_changes.rst``).
The 54 pins left over 110 ps on the flow's extraction are driven by cells that are SLVT already, mostly ``BUFx12f`` and ``BUFx16f`` buffers, so their slew is set by the wire behind them, which a swap cannot change.

Layout
------

.. image:: pf_cluster_units.png

The routed top by unit, drawn from its database by ``make cluster-units-picture UNITS_VARIANT=top16`` (colours as in the project's README).

Sign-off
--------

Both sign-offs ran inside ``make signoff`` on 6 threads each, the A0 one from 15:44 (121 min) and the B0 one beside it from 16:52 (117 min).

A0, ``signoff run signoff/pf_cluster.toml -D variant=top16``:

.. code-block:: text

   SIGNOFF OPEN pf_cluster (not signed off): 28 passed; open: drc;
     not applicable: lock, frozen, antenna, rebuilt, faults
   open drc rule/M4.W.3: 5219 markers (tool item)
   pass clocks slew/{func,shift}/TT: 55.374 ps (at most 60), u_collect/cand_data[12]$_DFF_P_/CLK; 0 of 13025 pins over
   pass clocks port_skew/func/SS/clk: 0.042533 ns (at most 0.04715), u_collect/cand_data[44]$_DFF_P_/CLK
   pass electrical slew/{func,shift}/SS: 0 pins over; worst u_header/_7273_/B 0.1403 ns (at most 0.16)
   pass electrical slew/{func,shift}/TT: worst 0.1361 ns; FF: worst 0.1382 ns
   pass slack setup/func/SS: 0.006102 ns, u_collect/free_ctx[0] to u_dispatch/gen_engine[0].u_table/look_ctx[2] D
   pass slack hold/func/FF: 0.012138 ns, u_reset_sync.dispatch_logic_q to u_reset_sync.core_port_q D
   pass record: 18 of 18 items, every figure as recorded

Every check but drc passed: setup at SS (+6.1 ps) and hold at FF (+12.1 ps), shift mode (setup +709.9 ps, hold +12.1 ps, every register timed), routing and lvs, the other drc rules, power (455.1 mW), the static drop (1.61% VDD at ``u_engine_0``, 1.51% VSS at ``u_engine_7``), the bench, coverage, mutants, the gate-level runs, equivalence, crossings, constraints, exceptions, the engine's level and the record.
The reset bound held: from ``rst_n`` the worst endpoint has +111.4 ps at SS (``u_apb/core_addr[2]`` D, through the clears of the core synchronizer and the APB side's ``u_apb_up_sync``), and from ``presetn`` +315.3 ps (``u_apb/apb_prdata[30]`` D), each against one core period.

The clock pins that failed in the twelfth pass now read 15.6 ps at SS on the global route's parasitics, and the worst register clock pin at TT is a ``cand_data`` register of the collector at 55.4 ps.
No data pin is over A0's 160 ps at any corner, where the twelfth pass had 28 at SS: the worst is the header net ``net51652`` (section *Revision B0 slew*), and no pass-through repeater input is over 160 ps.

The figures of this pass were recorded in ``signoff.csv`` by ``signoff run signoff/pf_cluster.toml -D variant=top16 --only bench,size,placement,routing,power,slack,constrained,exceptions,record --record`` (5 threads) on the same database before the sign-off reached its record item.
That run's power figure read 43.7 mW, because the engine's own sign-off, which gives each engine's 51.4 mW, was being run again beside it and its folder was empty; the power check passed with only a note on it.
The power row was set back to its earlier recorded value and recorded again by ``--only power,record --record`` once the engine's run had ended (455.11 mW), and the sign-off's record item then passed on every figure.

B0, ``signoff run signoff/pf_cluster_b0.toml -D variant=top16`` (from 16:52, beside it):

.. code-block:: text

   SIGNOFF OPEN pf_cluster_b0 (not signed off): 28 passed; open: drc, electrical;
     not applicable: lock, antenna, rebuilt, faults
   open electrical slew/{func,shift}/SS: 53 pins over; worst u_header/_7273_/B 0.1363 ns (at most 0.11)
   open electrical slew/{func,shift}/TT: 38 pins over; FF: 36 pins over
   open drc rule/M4.W.3: 5219 markers (tool item)
   pass slack hold/func/FF: 0.007138 ns (10 ps of uncertainty); setup/func/SS: 0.006102 ns

Setup (+6.1 ps), hold with B0's 10 ps of uncertainty (+7.1 ps at FF), shift mode, the frozen check (logic, clock tree, placement, pins), the clock pins, routing, lvs, power (455.1 mW), the drop and the record passed.
Both open items are on the pending list, with the pins that it accepts.
B0's figures were recorded the same way (``signoff run signoff/pf_cluster_b0.toml -D variant=top16 --only ... --record``, 5 threads, beside the B0 sign-off, after the engine's B0 run had ended; power 455.15 mW), and the B0 sign-off's record item passed.

Revision B0 slew
~~~~~~~~~~~~~~~~

At SS the 53 pins over 110 ps are, from the B0 sign-off's ``max_slew.rpt``:

.. list-table::
   :header-rows: 1
   :widths: 44 10 46

   * - Pins
     - Count
     - Worst at SS
   * - header logic inputs on ``net51652`` (driver ``gain51653``, ``BUFx12f`` SLVT, 24 sinks)
     - 12
     - ``u_header/_7273_/B``, 136.3 ps
   * - inputs of repair buffers on ``net56965`` of the ``scan_en`` tree (``gain56750``, ``gain56754`` to ``gain56757``; driver ``gain56966``, ``BUFx12f`` SLVT, 10 sinks)
     - 5
     - ``gain56756/A``, 126.1 ps
   * - inputs of repair buffers on dispatcher nets (``wire58821`` from ``asg_flow[3]``, ``wire58771`` from ``cmd_data[57]``)
     - 2
     - ``wire58821/A``, 119.8 ps
   * - collector logic input on ``net51579`` (``gain51580``, 19 sinks)
     - 1
     - ``u_collect/_12099_/B``, 116.5 ps
   * - pass-through end repeater inputs (``u_passthru/ps_end_*``)
     - 17
     - ``ps_end_2_511/A``, 118.0 ps
   * - pass-through channel repeater inputs (``u_passthru/ps_rep_0_*``)
     - 11
     - ``ps_rep_0_100/A``, 116.9 ps
   * - pass-through register D pins (``u_passthru/ps_out[143]``, ``[109]``, ``[474]``, ``[504]``)
     - 4
     - ``ps_out[143]`` D, 124.2 ps
   * - SE pin of a dispatcher clock gate (``u_dispatch/gen_engine[3].u_table/gen_ctx[0].u_gate.u_cell``), on ``net61935`` of the ``scan_en`` tree (``wire61945``, ``BUFx16f`` LVT, 24 sinks)
     - 1
     - 111.3 ps

At TT 38 pins are over and at FF 36, with the same worst pin; the ``scan_en`` tree has 5 of them at TT and 6 at FF (``gain56751/A`` joins at FF, the clock gate's SE pin is over at SS only), up to 132.5 ps at FF.
No pin of the reset or ``test_mode`` nets is over 110 ps at any corner; each pin's net was traced back to its source on the B0 database.
The twelfth pass had 91 pins over 110 ps at SS (67 channel repeater inputs, worst 265.7 ps) and none on the ``scan_en`` tree, the eleventh 77.
Every driver above but ``wire61945`` is SLVT already, mostly a ``BUFx12f``, so the threshold-voltage ECO has no swap left for them; what sets their slew is the wire.
The header net shows it: in the twelfth pass the same driver and sinks, with 124.5 um of wire, gave 64.6 ps at ``u_header/_7273_/B``, and here, with 116.6 um, 136.3 ps, while the driver's output slew is 46.2 ps (57.2 ps before).
Read from the two passes' B0 sign-off parasitics, the net's total resistance and capacitance are alike (5.8 against 6.2 kOhm, 24.4 fF each), but the detailed router built a different tree: the far header sinks now hang 2.9 kOhm of wire from the driver, against 0.5 kOhm before.
Fixing these pins needs buffers added or sized up and routed, which B0 allows (3% of instances), but the top's buffering ECO could not route its changes when last tried (eighth pass), so B0 is made by swaps alone, and these pins stay open in ``signoff/pending`` with their counts.

Own checks
----------

``make signoff`` ran the own checks on A0 (63 min on 2 threads) and on B0 (66 min), and every one passed (``checks.rst``, results on the thirteenth pass):

.. code-block:: text

   scan chains: 13013 of 13013 scan flops of this level on 9 chains; scan shift: 9 chains, 39805 flops
   control x: 5 control outputs known for 200 cycles after reset
   flat timing (A0)   setup: func slow +6.1, shift slow +709.9   hold: func fast +11.8, shift fast +11.8
   flat timing (B0)   hold: func fast +6.8 (10 ps uncertainty)
   clock skew through the hierarchy: 79.5 ps at SS, 59.5 ps at FF (A0); 79.5 and 59.6 ps (B0)
   targets: 82066 cells, hold buffers 7246 cells, 3.85% of cell area; SLVT 5.05% (A0), 5.12% (B0)
   B0 count: 79 instances (58 nets over 110 ps, 21 buffers at 21 hold endpoints) of 82074, 0.10%
   changes: 57 of 82074 instances are touched (0.07%)
   nested boxes: all 5219 markers of M4.W.3 lie within supply pins of the SRAMs inside pf_engine (A0)
