Tenth pass of the top
=====================

This pass (flow variant ``top13``) keeps the ninth pass's synthesis and floorplan (variant ``top11``, ``route_top9.rst``), copied, and runs placement and every later stage again in the clean clone, placement and the clock tree on the scripts of commit b4f0cce and the global route stage and after on those of commit b1ffaae (``make cluster-grt``, ``cluster-route``, ``cluster-finish`` and ``cluster-eco-vt``), each stage on 15 threads with nothing beside it until sign-off.
Each change comes from the ninth pass's databases and reports and was judged before routing, at placement or by a trial global route:

* The pass-through hops' rows are chosen by the global router's routing cells (``passthru.tcl``, placement).
* M2 and M4 are obstructed along the engines' outer edges out to the die's edge (``engine_lanes.tcl``, global route).
* An engine whose clock pin is more than 20 ps ahead of the latest engine's gets one more clock buffer ahead of it (``engine_trim.tcl``, global route).
* A split clock leaf's copy stands beside its buffer (``clock_leaves.tcl``, global route).
* Hold is repaired with 20 ps of margin at global route (was 15 ps; ``GRT_HOLD_MARGIN``).
* The A0 threshold-voltage ECO gives a clock gate whose enable misses setup its SLVT twin (``eco_vt.tcl``, ``ECO_CLOCK_GATES``).

What the ninth pass showed
--------------------------

Why the hops left M6
~~~~~~~~~~~~~~~~~~~~

The ninth pass's global route stage logged extra rounds against overflow, and its congestion report after five of them (``congestion-5.rpt``) held 865 routing cells, almost all of them horizontal congestion over the engines on hop nets.
A first global route of the ninth pass's clock tree with no extra round (``-congestion_iterations 0``, the stage's adjustments) overflowed in 1,338 routing cells, 868 of them on hops, and read cell by cell they were hops routed straight along their own row: rows with capacity 0 and usage 1, and rows with capacity 4 and usage 5, where up to five bits shared one routing cell.
The extra rounds then moved hops off their rows, up or down their channels on M3 and across on M2 in the halo strips beside the spine, which left the 54 hops of 5 um or more of horizontal M2 and M4 there.

Read from the router's own grid (``dbGCellGrid``, routing cells of 570 nm from the die's origin) after a route of the placement with the hops left out (set special), M6 over the engines had 9 tracks a cell but at most 4 free: the straps' blocked tracks count as usage, and every cell carries some.
Counted from the straps, the router's free tracks came within one of the tracks whose centres lie 0.3 um or more from a strap, less three.

The rows the bits had were chosen by their middle's clearance from the M6 straps (0.2 um), and the straps' list also held the supply stacks' M6 pads in the channels (54 nm wide, 0.52 um tall, every 2.5 um), which left 164 usable rows of about 600 a side for 264 bits.

The pass-through placement (``passthru.tcl``) now takes only the mesh's shapes at least half an engine wide as straps, and spreads each side's bits over slots: a routing cell (``PASSTHRU_GCELL``, 0.57 um) takes at most three bits (``PASSTHRU_GCELL_BITS``) and no more than its tracks 0.3 um clear of a strap less three (``PASSTHRU_TRACK_CLEARANCE``, ``PASSTHRU_GCELL_RESERVE``); a row counts in the cell of its middle.
The sides get 316 and 318 slots for their 264 bits (with two bits a cell, 222, too few).
A first global route of the placed pass-through (after the pin placement, no extra round) compared the two placements:

.. code-block:: text

   ninth pass's rows (top11, 3_2_place_iop.odb): 8,410 overflowing routing cells, 727 of them on hops (21 hop nets)
   tenth pass's slots (3_2_place_iop.odb):       7,728 overflowing routing cells,   0 of them on hops

(Most cells overflow at that point because the placement's other cells are not spread yet; the hops are placed, FIRM.)

The edge strip at the north edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Of the nine pins over 160 ps at SS in the ninth pass that are not hop repeaters, four are inputs of wire buffers that the global route stage's slew repair put on header input nets (``hdr_dport[12]`` and others, entering at channel 1's north end): between two of these buffers in channels 0 and 1, each net ran 88 um of M2 at y = 419.7 to 419.9 um along the north engines' outer edge, 194 ps at the next buffer.
The region adjustment of ``engine_lanes.tcl`` runs to the die's edge, but the grid's last row (419.52 to 420.52 um) kept its M2.
The global route stage now also puts obstructions on M2 and M4 over each engine from 1.5 um inside its outer edge to the die's edge (``block_engine_edges``, ``ENGINE_EDGE_DEPTH``), which bind the detailed router too; a first global route of the ninth pass's clock tree then kept one net there (``pay_data[27]``, whose pin stands at a channel's edge), against four, with fewer overflowing cells on M2 and M4 (2,417 against 2,547).
The other five are header gate inputs on long nets inside the header unit (``net52132``: 72 um of M3 and 58 um of M4), left as they are.

Skew through the hierarchy
~~~~~~~~~~~~~~~~~~~~~~~~~~

The own check's 104.1 ps at SS ran from ``u_engine_6``'s earliest register (an SRAM clock, 404.9 ps) to ``u_engine_7``'s latest (508.9 ps).
The engines' registers started 59 ps apart (``u_engine_6`` and ``u_engine_2`` at 405 ps, ``u_engine_7`` at 464 ps), the top's registers spanned 420.3 to 478.4 ps, and each engine spans about 45 ps inside.
The clock tree stage had already left the engines' pins 46 ps apart (``u_engine_6`` and ``u_engine_2`` at 255.7 ps, ``u_engine_7`` at 301.6 ps, against a goal of 247.1 ps): their taps (``engine_taps.tcl``) can only use tree nets within reach.
The global route stage now adds a twin of an engine's buffer between the buffer and the pin of each engine more than ``ENGINE_CLOCK_SPREAD`` ps ahead of the latest (``engine_trim.tcl``); on the ninth pass's clock tree that took ``u_engine_6`` and ``u_engine_2`` from 255.7 to 278.3 ps (placement parasitics), inside the others' 273.6 to 301.6 ps.
The limit was first 30 ps; this pass's clock tree left the engines' pins 26.5 ps apart, so the stage, started with 30 ps, trimmed none and was stopped after its first minutes, and ran again with 20 ps.

The collector's clock pins and output gate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock-leaf split of the ninth pass put the buffer's copy at the far group's middle, 47 um east on the gate's root net, and the neighbouring ``cand_data`` leaf reached 75.3 ps at TT; the copy now stands beside the first buffer, so the root net keeps its length and the far group gets a wire of its own (on the ninth pass's clock tree it landed at (257.9, 198.2) um).

The flat own check's only setup miss (-4.1 ps at SS) was ``cand_ready`` to the collector's output clock gate's enable: the port enters at the south edge's centre (x = 191.7 um), the gate stands 85 um east in the spine, and the enable's check is against the gate's clock pin at 291.7 ps, 164 ps earlier than the 455.9 ps that the port's budget counts from; the path's buffers are SLVT already and the gate, an ICGx1 in RVT, needs 49.7 ps of setup.
The VT ECO now gives such a gate its SLVT twin (setup about 57 ps against 34 ps at SS, fastest slews) and keeps it while the worst hold slack stays at least its margin or does not get worse; revision B0, whose clock network is frozen, leaves the gates as they are.

B0's hold margin
~~~~~~~~~~~~~~~~

The ninth pass repaired hold to 15 ps at global route, read +2.0 ps at the finish stage and +3.7 ps after the VT ECO, which left B0 (5 ps more uncertainty) 1.3 ps short on one header scan input; the stage now repairs to 20 ps (``GRT_HOLD_MARGIN``).

Placement and clock tree
------------------------

Placement (``make ... place``, 13.6 min) placed 1,584 channel repeaters, none off its bit's height, and 1,443 end repeaters, with 261 and 259 hop rows and 316 and 318 slots on the north and south sides; after the resize stage's repair it read setup at -23.7 ps on the flow's estimate (ninth pass -16.0 ps) at 85% utilization.
The clock tree stage (17.8 min) put the registers' mean arrival at 427.0 ps at SS and the engines' pins at 260.8 to 287.3 ps (``u_engine_6`` and ``u_engine_2`` earliest), where the ninth pass's tree had them at 255.7 to 301.6 ps.

Global route
------------

.. code-block:: text

   clock leaves: 3 leaves split (clknet_leaf_34_clk and clknet_leaf_68_clk, 4 sinks over 119.0 and 113.3 um;
                 clknet_2_3_0_u_collect/out_clk, 9 sinks over 104.3 um), each copy beside its buffer
   engine trim:  u_engine_6/clk 260.8 -> 283.5 ps, u_engine_2/clk 261.1 -> 283.8 ps (placement parasitics)
   obstructions: 16 (M2 and M4 along the 8 engines' outer edges)
   global route: 10 extra rounds (14 in the ninth pass), no overflow; M6 19.71% used
   repair_design (110 ps): 1,793 slew violations; 2,463 buffers in 1,470 nets, 361 cells resized (32.1 min)
   repair_timing: 126 setup endpoints; 2,894 hold endpoints, 2,816 hold buffers to 20 ps (43.5 min)
   grt_post.tcl:  557 hold endpoints, 914 hold buffers; worst slack max +28.7 ps, min +19.7 ps (16.6 min)

The stage took 104.7 min (87.0 in the ninth pass), most of the difference in the hold repair: 3,730 hold buffers against 2,077, from the 5 ps more margin and from the two trimmed engines, whose input paths lost the 22 ps that their clocks gained.

Detailed route
--------------

Twelve passes in 72.8 min on 15 threads (peak 30.7 GB), and no violation left:

.. code-block:: text

   36967 9087 7553 493 81 67 67 12 12 1 1 0

Finish and timing ECO
---------------------

The finish stage (10.6 min) read setup at -15.6 ps (TNS -35.7 ps) and hold at +7.1 ps on the flow's extraction, with 205 pins over 110 ps (324 in the ninth pass before its ECO).
``make cluster-eco-vt``:

.. code-block:: text

   eco-vt before: worst setup -15.6 ps, worst hold 7.1 ps, 41 pins over their slew limit
   eco-vt: 0 clock gates to SLVT ()
   eco-vt: round 1, 9 setup endpoints under the margin, 85 cells to SLVT, 0 undone for hold
   eco-vt after round 2: worst setup 6.3 ps, worst hold 7.1 ps, 33 pins over their slew limit
   eco-vt: 85 swaps

No clock gate's enable was under the margin on the finish stage's extraction, so the new clock-gate step swapped none.
The routed top holds 81,050 logic cells (12,973 flops; 79,489 in the ninth pass), 4.2% of them SLVT, at 86.1% utilization.

The pass-through bus
--------------------

Read hop by hop from the routed DEF (1,584 hop nets), as in the ninth pass:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Hops
     - Eighth pass
     - Ninth pass
     - Tenth pass
   * - more than 20 um of M2 and M4
     - 71
     - 53
     - 22
   * - more than 5 um of horizontal M2 or M4 within y = 178 to 242 um (the spine and its halo strips)
     - 15
     - 54
     - 23
   * - more than 40 um of M3
     - 340
     - 385
     - 321

The slots took the hops' own overflow away at the first global route, but the stage's ten extra rounds against the spine's overflow still moved 23 hops into the halo strips beside the spine (y = 179 to 182 um and 237 to 241 um): bits 217 to 232 over the south engines and 289 to 305 over the north, all of them hops over the two middle engine columns, whose channels meet the spine's most crowded stretch.

Sign-off
--------

``signoff run signoff/pf_cluster.toml -D variant=top13 -j 8 --out build/signoff/pf_cluster_top13`` on the ECO's database (56.8 min, beside the B0 stages and the own checks):

.. code-block:: text

   SIGNOFF OPEN pf_cluster (not signed off): 25 passed; open: drc, clocks, electrical, record
   slack: 36 of 36 pass; setup at SS +6.3 ps (u_header/take to a dispatcher flow table register),
          hold at FF +7.1 ps (func and shift)
   routing 6 of 6, lvs 7 of 7: pass
   drc: 3 of 4; M4.W.3 5,255 (the tool row, the SRAM pads inside the engines; 5,122 in the ninth pass)
   electrical: 33 pins over 160 ps at SS (125 in the ninth pass), 32 of them pass-through repeater
               inputs, worst u_passthru/ps_rep_2_222/A 308.0 ps, and u_dispatch/beat_q[24] D at 203.5 ps;
               outputs under the limit
   clocks: 8 of 12,973 clock pins over 60 ps at TT, worst u_collect/out_engine_q[7] 69.4 ps (19 pins at
           75.3 ps in the ninth pass); port registers within 26.6 ps of the mean arrival (47.2 ps allowed)
   ir: 1.61% VDD at u_engine_0, 1.51% VSS at u_engine_7 (at most 1.7%)
   power: 454.8 mW

Every miss is on the pending list, so the verdict is ``SIGNOFF OPEN``, where the ninth pass's full run ended ``SIGNOFF FAIL`` on stale pending rows.
None of the header gate inputs or the wire buffers on the north edge strip is over 160 ps any more.
The clock-pin misses moved again: with the split leaf's copy beside its buffer, the collector's ``cand_data`` leaf passes, and the far group of the split leaf (the collector's eight ``out_engine_q`` registers) hangs on the copy's own wire of about 100 um.

Revision B0 of the top
----------------------

``make cluster-b0-vt CLUSTER_B0_VARIANT=top13 NUM_CORES=7`` (20.4 min, beside the A0 sign-off) on a copy of the routed A0 top, with B0's functional constraints and without the clock-gate step (``ECO_CLOCK_GATES=0``, the clock network being frozen):

.. code-block:: text

   eco-vt before: worst setup 6.3 ps, worst hold 2.1 ps, 204 pins over their slew limit
   eco-vt: round 1, 0 setup endpoints under the margin, 157 cells to SLVT, 0 undone for hold
   eco-vt after round 2: worst setup 6.3 ps, worst hold 2.1 ps, 163 pins over their slew limit
   changes: 157 of 81058 instances are touched (0.19%), against a limit of 3% (2431).
   CHANGES PASS: 0 fault(s)

With 20 ps of hold margin at global route, B0's hold (10 ps of uncertainty) holds at +2.1 ps without a swap; the ninth pass's B0 was 1.3 ps short.
The change note (``b0_changes.rst``, written by ``eco/changes.tcl``) lists the 157 swaps, all for slew.

``signoff run signoff/pf_cluster_b0.toml -D variant=top13 -j 7 --out build/signoff/pf_cluster_b0_top13`` (59.6 min):

.. code-block:: text

   SIGNOFF FAIL pf_cluster_b0 (not signed off): 25 passed; failed: slack; open: drc, clocks, electrical, record
   slack: 36 of 37; setup at SS +6.3 ps, hold at FF +2.1 ps (func and shift); the one failure is the
          pending row of the ninth pass's hold miss, under which nothing fails any more
   frozen 7 of 7, routing 6 of 6, lvs 7 of 7: pass
   drc: M4.W.3 5,255 (the tool item, as in A0)
   electrical: 163 pins over 110 ps at SS (276 in the ninth pass), worst u_passthru/ps_rep_2_222/A 308.0 ps
   clocks: as A0

With that row removed, ``signoff run signoff/pf_cluster_b0.toml -D variant=top13 --only slack -j 6 --out build/signoff/pf_cluster_b0_top13_slack`` (2.9 min) passed slack, 36 of 36.
The 163 were not sorted by kind in this pass. In the ninth pass's A0 database read at 110 ps, the pass-through's end segments (repeaters every 100 um at most) put 49 repeater inputs between 110 and 160 ps, and hops that were not in the halo strips 93 more.

Views
-----

``make cluster-views FLOW_VARIANT=top13`` (5.2 min) and ``make cluster-b0-views CLUSTER_B0_VARIANT=top13`` (5.0 min) wrote both revisions' hand-off views (GDS, LEF, Liberty for each corner, netlist, SPEF, SDC and routed database), each corner's Liberty in a session of its own.

What the next pass needs
------------------------

* Electrical: the 23 hops that the global route stage's extra rounds move into the halo strips; close M2 and M4 there (region adjustments or obstructions between the engines' inner edges and the spine's rows), so that a rerouted hop keeps M6; for B0, end segments of at most about 70 um (``PASSTHRU_SEGMENT``).
* Clocks: the split leaf's far group on 100 um of the copy's wire (69.4 ps at TT); the copy at the far group, fed by a repeater of its own.
* Skew through the hierarchy (own check, 103.1 ps): the engines' clocks spread 50 ps once routed, where the clock tree stage's estimate had them within 26.5 ps; a balance of the engine buffers after routing, by threshold-voltage swaps of the engine clock buffers in the A0 ECO (no wire moves), would measure the routed arrivals.
* ``make signoff`` from a clean clone: about 6.2 hours from this pass's stage times, over the bar; the global route stage (105 min) is most of it.
