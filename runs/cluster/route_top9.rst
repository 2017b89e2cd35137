Ninth pass of the top
=====================

This pass takes the eighth pass's clock tree (variant ``top10``, ``route_top8.rst``) into the flow variant ``top11``: synthesis, floorplan, placement and the clock tree stage are the eighth pass's, copied, and only the global route stage and those after it ran again, in the clean clone, on the scripts of commit 4c62437 (``make cluster-grt``, ``cluster-route``, ``cluster-finish`` and ``cluster-eco-vt`` on 12 threads).

Against the eighth pass it changes four things in the global route stage (``grt_pre.tcl``), each read from the eighth pass's routed database:

* A quarter of M6 is kept from the global router over the spine (``spine_tracks.tcl``, ``SPINE_M6_ADJUSTMENT``).
* M2 and M4 are taken away over the engines out to the die's edge (``engine_lanes.tcl``), where the eighth pass stopped at the engines' boxes.
* A clock leaf whose registers spread wider than 80 um is split in two (``clock_leaves.tcl``, ``CLOCK_LEAF_SPAN``).
* The stage repairs data-net slew to 110 ps and hold with 15 ps of margin (``GRT_SLEW_MARGIN``, ``GRT_HOLD_MARGIN``), revision B0's limits, where it repaired to 144 ps and 10 ps.

What the eighth pass's database showed
--------------------------------------

All 26 router markers of the eighth pass lay at x = 53 to 80 um, y = 209 to 235 um: the header unit's corner below the west channel's mouth, between the engines 0 and 1.

* Horizontal routes there, counted from the routed DEF across cut lines in the band y = 229 to 239 um: 137 to 145 M6 wires at x = 72 and 78 um, against 156 M6 tracks in that band, and 174 to 183 M4 wires; at x = 120 um, 55 M6 wires. South of y = 218 um the spine's M6 held 30 to 110.
* The supply stacks from the M5 straps up to M8 (``pdn.tcl``) leave an M6 pad 0.52 um tall at every crossing of an M5 strap with an M8 strap. Read from the floorplan's database in one strap column (x = 60 to 66 um, y = 190 to 230 um), with the M6 spacing and half a wire's width on each side, the pads cover 24.7% of the height of the horizontal M6 tracks, at the same heights in every column, so a long M6 run must keep off a quarter of the tracks. The M2-to-M5 stacks' M4 pads cover 35.5% in the same way.
* The global router counts none of them: the pads are 54 nm wide and rarely cross a routing cell's edge, and its resource table showed no reduction on M6.
* Cell area in the 5 um bins of that corner was 65 to 91% of the bin (95 to 98% further west, y = 210 um), against 44% in the west fence after global placement: the gain buffering ahead of the resize stage's slew repair (``resize_pre.tcl``) adds 24% of the fence's cell area after global placement. Left as it is in this pass.

Trial global routes of the eighth pass's clock tree (``4_cts.odb``), 20 rounds each, with the stage's other adjustments:

.. code-block:: text

   M6 0.25 over the whole layer:  1,641 overflows after 3 extra rounds, 1,607 of them pass-through hops
                                  over the engines, 25 in the spine
   M6 0.25 as region adjustments over the spine and the channels: GRT-0113 underflows in the channels'
                                  routing cells, M6 resource read as -1466% (invalid)
   M6 0.10 over the whole layer:  no overflow
   M6 0.25 over the spine only:   no overflow (4.2 min); M6 routes across x = 72 um, y = 229 to 239 um:
                                  133 -> 95

The spine-only region (2 um inside the core's ends and the engines' edges) is what the stage now uses.

Global route
------------

.. code-block:: text

   clock leaves: clknet_2_3_0_u_collect/out_clk split (9 sinks over 108.9 um); clkleaf_split_0 at
                 (324.8, 200.2) takes 8 of them
   global route: M6 reduced by 0.25 over the spine 9.02 182.09 371.68 238.3
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M6             1656851        318400           19.22%             0 /  0 /  0
   Total          8550690       1805722           21.12%             0 /  0 /  0
   repair_design (110 ps): 1,773 slew violations; 2,490 buffers in 1,473 nets, 343 cells resized (32.4 min)
   repair_timing: 168 endpoints under 30 ps, worst -90.1 -> +13.4 ps (3 left under the margin); 1,041 hold
                  buffers to 15 ps
   grt_post.tcl: 1,036 hold buffers (ps_in 20 ps extra); worst slack max +14.1 ps, min +15.0 ps

The stage took 87.0 min (24.8 in the eighth pass): the slew repair to 110 ps took 32.4 min of it, and the hold repairs 19 and 14 min.
The eighth pass ended this stage at +29.8 ps setup and +10.0 ps hold, with 361 slew buffers and 987 hold buffers.

Detailed route
--------------

Twelve passes in 66.2 min on 12 threads (peak 29.3 GB), and no violation left:

.. code-block:: text

   36683 8832 7279 462 44 27 15 9 9 1 1 0

The eighth pass ran sixteen passes in 1 h 34.5 min and kept 26 markers at the header unit's corner.
Its last markers in this pass (27 after the fifth) lay on M2 and M3 at the M5 strap of x = 69.1 um, y = 222 to 234 um, and the router cleared them.

Finish and timing ECO
---------------------

The finish stage (9.5 min) read setup at -8.4 ps (TNS -22.7 ps) and hold at +2.0 ps on the flow's extraction; the eighth pass read +2.4 and +1.1 ps there.
The setup loss against the global route stage's +14.1 ps is about the eighth pass's 27 ps.
``make cluster-eco-vt`` (13.6 min):

.. code-block:: text

   eco-vt before: worst setup -8.4 ps, worst hold 2.0 ps, 129 pins over their slew limit
   eco-vt: round 1, 6 setup endpoints under the margin, 170 cells to SLVT, 0 undone for hold
   eco-vt after round 2: worst setup 0.7 ps, worst hold 2.0 ps, 125 pins over their slew limit
   eco-vt: hold round 1, 1 endpoints under the margin, 1 cells slower, 0 undone for setup
   eco-vt after hold round 1: worst setup 0.7 ps, worst hold 3.7 ps, 125 pins over their slew limit
   eco-vt: 171 swaps

The routed top holds 79,489 logic cells (12,973 flops; 76,260 in the eighth pass), 4.5% of them SLVT.

The pass-through bus
--------------------

The slew repair to 110 ps left almost no data net over 110 ps outside the bus (324 pins over 110 ps on the flow's extraction before the ECO, 509 in the eighth pass), but the bus's hops got worse: 129 pins over 160 ps (50 in the eighth pass), all of them channel repeater and end repeater inputs, worst ``u_passthru/ps_rep_2_326/A`` at 369 ps.
Read hop by hop from the routed DEF (1,584 hop nets):

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Hops
     - Eighth pass
     - Ninth pass
   * - more than 20 um of M2 and M4
     - 71
     - 53
   * - more than 5 um of horizontal M2 or M4 within y = 178 to 242 um (the spine and its halo strips)
     - 15
     - 54
   * - more than 40 um of M3
     - 340
     - 385

The edge strip is closed (no hop runs along it), but more hops now leave their M6 row, run down their channel on M3 and cross in the 2 um halo strips between the engines and the spine's rows, which the M6 reserve's region (2 um inside the engines' edges) leaves as they were, on M2 (``ps_hop_1_326``: 70.6 um of M3, 37.2 um of M2 at y = 239.7 um).
Over the engines, the bus's M6 wires across x = 140 and 235 um fell from 153 and 154 to 140 and 131 (counted between y = 120 and 300 um); no other net uses M6 there, so the hops were not pushed off their rows by the spine's traffic.
Why the global router sent these hops to the halo strips was not found in this pass.

Sign-off
--------

``signoff run signoff/pf_cluster.toml -D variant=top11 -j 6 --out build/signoff/pf_cluster_top11`` on the ECO's database (62.5 min, beside the B0 stages):

.. code-block:: text

   SIGNOFF FAIL pf_cluster (not signed off): 23 passed; failed: routing, drc, lvs; open: clocks,
   electrical, record
   slack: 36 of 36 pass; setup at SS +0.7 ps, hold at FF +3.7 ps (func and shift)
   routing: 6 of 7, lvs: 7 of 8, fail only on the pending rows that they leave empty (router markers,
            lvs shorts; removed since)
   drc: 3 of 6, M4.AUX.3 and M6.S.1 fail only on their empty pending rows (removed since); M4.W.3 5,122
        (tool row, the SRAM pads inside the engines; 5,289 in the eighth pass)
   electrical: 125 pins over 160 ps at SS, 117 of them pass-through repeater inputs, worst
               u_passthru/ps_rep_2_326/A 359.8 ps; outputs under the limit
   clocks: 19 of 12,973 clock pins over 60 ps at TT, worst u_collect/cand_data[20] 75.3 ps
   ir: 1.61% VDD at u_engine_0, 1.51% VSS at u_engine_7 (at most 1.7%)

With those rows removed (commit 8f10888), ``signoff run signoff/pf_cluster.toml -D variant=top11 -j 10 --only routing,lvs,drc --out build/signoff/pf_cluster_top11_only`` (36 min) gave:

.. code-block:: text

   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   OPEN  drc          3 of 4 items passed   (M4.W.3, the tool row, 5,122 markers)
   SIGNOFF PARTIAL pf_cluster (not signed off): 2 passed; open: drc; not run: the other checks

The clock-pin misses moved: the split of the collector's 109 um leaf cleared its 8 ``out_engine_q`` pins, but the copy of the buffer (``clkleaf_split_0``, x = 324.8 um) hangs on the gate's root net 47 um east of the root buffer (x = 277 um), and the ``cand_data`` leaf beside it (``clknet_2_1_0_u_collect/out_clk``, 19 registers at x = 223 um from a BUFx12 at x = 250.4 um) is now the slow one.
A copy fed from a branch of its own near the far group, or the far registers placed with their gate, would avoid that.

Revision B0 of the top
----------------------

``make cluster-b0-vt CLUSTER_B0_VARIANT=top11`` (16.8 min) on a copy of the routed A0 top, with B0's functional constraints:

.. code-block:: text

   eco-vt before: worst setup 0.7 ps, worst hold -1.3 ps, 321 pins over their slew limit
   eco-vt: round 1, 2 setup endpoints under the margin, 167 cells to SLVT, 0 undone for hold
   eco-vt after round 2: worst setup 0.7 ps, worst hold -1.3 ps, 276 pins over their slew limit
   eco-vt: hold round 1, 5 endpoints under the margin, 4 cells slower, 0 undone for setup
   eco-vt after hold round 2: worst setup 0.7 ps, worst hold -1.3 ps, 276 pins over their slew limit
   changes: 171 of 79497 instances are touched (0.22%), against a limit of 3% (2384).
   CHANGES PASS: 0 fault(s)

The change note (``b0_changes.rst``, written by ``eco/changes.tcl``) lists the 171 swaps, 167 for slew and 4 for hold.
Against the eighth pass's B0 (458 pins over 110 ps before its swaps, 279 after, hold -3.5 ps on 5 endpoints), the A0 repair to 110 ps and 15 ps of hold margin at global route left 321 pins and one hold miss for B0.

``signoff run signoff/pf_cluster_b0.toml -D variant=top11 -j 6 --out build/signoff/pf_cluster_b0_top11`` (65.3 min, beside the A0 sign-off; it read the pending list from before the top's B0 rows were added, so its misses show as failures):

.. code-block:: text

   SIGNOFF FAIL pf_cluster_b0 (not signed off): 25 passed; failed: drc, slack, clocks, electrical, record
   drc: M4.W.3 5,122 (the tool item, as in A0); no other rule fails
   frozen: passes (no port, logic, clock-tree, placement, pin or outline change)
   routing 6 of 6 and lvs 7 of 7: pass
   slack: setup at SS +0.7 ps; hold at FF -1.3 ps on 1 endpoint, u_header/root_state[76] QN to
          range_low[133] SI
   electrical: 276 pins over 110 ps at SS, 225 of them pass-through repeater inputs, 16 dispatcher and
               13 header pins, worst u_passthru/ps_rep_2_326/A 359.8 ps
   clocks: as A0

The remaining hold miss is a scan-input path of the header unit whose only cells are RVT already, so it needs a delay cell, which means routing; the slew misses are the A0 hops and a few long wires, which swaps cannot shorten.

Views
-----

``make cluster-views FLOW_VARIANT=top11`` (5.2 min) and ``make cluster-b0-views CLUSTER_B0_VARIANT=top11`` (4.8 min) wrote both revisions' hand-off views, each corner's Liberty in a session of its own.

What the next pass needs
------------------------

* Electrical: find why the global router sends 54 hops from their M6 rows into the halo strips beside the spine, and take M2 and M4 away there too (the strips lie outside both the engines' boxes and the spine's M6 region), or hold the hops' M6 rows for them.
* Clocks: feed a split leaf's copy from a branch near the far group rather than from the gate's root net.
* B0 hold: one scan input in the header unit needs a delay cell; the buffering B0 ECO would have to route it.
* Own checks (``checks.rst``, section *Results on the ninth pass*): flat timing misses setup by 4.1 ps at SS on the path from ``cand_ready`` to the collector's output clock gate's enable, which the global route stage's repair left 16.6 ps short of its margin and the threshold-voltage ECO could not mend, and the clock skew through the hierarchy is 104.1 ps against 100 ps (99.7 ps on the same tree in the eighth pass).
* The gain buffering ahead of the resize stage adds 24% of the west fence's cell area after global placement, and the header unit's bins reach 90% and more; an incremental global placement after it would spread them.
