Eleventh pass of the top
========================

This pass (flow variant ``top14``) keeps the tenth pass's synthesis, floorplan, placement and clock tree (variant ``top13``, ``route_top10.rst``), copied, and runs the global route stage and every later stage again in the clean clone, on the scripts of commit 90b79cc, each stage on 15 threads, with probes of 4 threads and a CI dry run (two lanes of 2) beside the global route stage and nothing beside the detailed route, until sign-off.
Each change comes from the tenth pass's databases and reports:

* Pass-through nets whose slew on the global route's parasitics is over the slew repair's own target are released to that repair, if it can legalize its buffers on rows (``passthru_release.tcl``, ``PASSTHRU_RELEASE_SLEW``, ``PASSTHRU_RELEASE_REACH``).
* A split clock leaf's far group of four or more sinks more than 40 um from its buffer gets its copy at its middle, fed by a repeater beside the buffer (``clock_leaves.tcl``, ``CLOCK_LEAF_REPEAT``, ``CLOCK_LEAF_REPEAT_SINKS``).
* The A0 VT ECO balances the skew through the hierarchy (``eco_vt.tcl``, ``ECO_SKEW``): the late engine's own clock buffers take SLVT, or the early register's leaf buffer the next slower flavour, while the estimate is over 95 ps and hold stays at least 7 ps.

What the tenth pass showed
--------------------------

The pass-through nets at global route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The global route stage repairs data-net slew to 75 ps on its own parasitics: the flow constraints set 110 ps (B0's limit) and the stage takes 32% off it (``GRT_SLEW_MARGIN``); the comments had said 110 ps, as if the constraints held 160 ps, and now say 75 ps.
The nets between two pass-through repeaters are dont_touch from placement on, so that repair leaves the bus's regular repeaters alone, and so no repair reached the hops that the stage's extra rounds moved off M6.
Read on this pass's global route (first start, below), 196 of the 2,499 held nets were over 75 ps, 51 over 110 ps and 26 over 160 ps: the worst were the hops that had gone down a channel to the halo strip beside the spine and back (``ps_hop_1_299``, 291.8 ps), as in the tenth pass's routed database, and the end segments in the channels (up to 105.9 ps).

The collector's split leaf
~~~~~~~~~~~~~~~~~~~~~~~~~~

The tenth pass's eight clock pins over 60 ps at TT were the collector's ``out_engine_q`` registers, the far group of the split leaf ``clknet_2_3_0_u_collect/out_clk``, whose copy stood beside its buffer and drove them over 68 um (read from the routed DEF: the far group's middle at (321.6, 200.5) um, the copy at (255.6, 198.2) um); the two other split leaves' far groups, two clock-gate pins each at 60 and 65 um, passed.
A leaf's slew at the end of such a wire is the wire's: a stronger copy would not shorten it.

Skew through the hierarchy
~~~~~~~~~~~~~~~~~~~~~~~~~~

Timed on the tenth pass's routed database at the slow corner, the engines' clock pins arrived between 251.5 ps (``u_engine_1``, ``u_engine_5``) and 301.2 ps (``u_engine_3``), and ``u_engine_0`` at 284.5 ps; the own check's earliest and latest registers in ``u_engine_1`` and ``u_engine_3`` lie 169 and 214 ps after their pins.
``u_engine_3``'s clock runs through its tap repeater ``clkrep_engine_4`` (68.9 ps, 20.9 fF) and its buffer ``clkbuf_engine_4`` (77.2 ps, most of it the wire between the two), both ``BUFx12_ASAP7_75t_L``, where ``u_engine_1``'s buffer takes 57.9 ps.
No wire can move after routing, but a faster flavour of the two buffers drives that wire with a sharper edge.
The VT ECO's new step estimates the skew from the top's register clock pins and each engine's pin plus 169 to 214 ps (``ECO_ENGINE_CLOCK_INSIDE``).
Tried on the tenth pass's routed top (a copy, not kept):

.. code-block:: text

   eco-vt skew: round 1, estimate 102.8 ps, from u_header/range_proto[110]$_DFF_P_/CLK (412.4 ps) to u_engine_3/clk (515.2 ps)
   eco-vt skew: clkbuf_engine_4, clkrep_engine_4 swapped
   eco-vt skew: round 2, estimate 86.1 ps, from u_header/range_proto[110]$_DFF_P_/CLK (412.4 ps) to u_engine_0/clk (498.5 ps)
   eco-vt after the skew moves: worst setup 6.3 ps, worst hold 7.1 ps, 33 pins over their slew limit

The estimate read 102.8 ps where the own check read 103.1 ps; two swaps took ``u_engine_3`` 16.7 ps or more earlier, and setup and hold stayed as they were.

Global route
------------

First start
~~~~~~~~~~~

The first start (scripts of commit 5d14397) released every held net over 75 ps, 196 of them, and stopped after 41 minutes, at the end of the slew repair:

.. code-block:: text

   pass-through release: 196 held nets over 75 ps released to the slew repair
   [INFO DPL-0034] Detailed placement failed on the following 4 instances:
   [INFO DPL-0035]  wire68950  wire68952  wire68948  wire68944
   [ERROR DPL-0036] Detailed placement failed.

The slew repair legalizes its own buffers, within 27 um, before the stage's legalization (``legalize.tcl``) can draw a buffer off an engine to the nearest edge with rows; the tenth pass's log holds the same legalization inside the repair, which then passed.
Among the 196 were 87 hops across an engine, whose buffers the repair puts on the straight line between the two channels, up to 41 um from the nearest row.
So the release now keeps a net held unless every point of the straight runs from its driver to its loads lies off the engines or within 20 um of an engine edge with rows (``PASSTHRU_RELEASE_REACH``; commit 90b79cc); read on the first start's list, that releases the 109 end segments and keeps the 87 hops, all 51 nets over 110 ps among them but for the end segments.

The stage
~~~~~~~~~

.. code-block:: text

   clock leaves: clknet_2_3_0_u_collect\/out_clk split (9 sinks over 104.3 um); clkleaf_split_2 at (321.6, 200.5),
                 fed by clkleaf_split_2_rep beside the buffer over 67.8 um, takes 8 of them
                 (the two main-tree leaves split as in the tenth pass, each copy beside its buffer)
   engine trim:  u_engine_6/clk and u_engine_2/clk, as in the tenth pass (same clock tree)
   global route: 9 extra rounds, no overflow; M6 19.93% used
   pass-through release: 87 nets over the limit kept held, since they cross an engine
   pass-through release: 109 held nets over 75 ps released to the slew repair
   repair_design: 1,904 slew violations; 2,588 buffers in 1,584 nets (35.2 min)
   repair_timing: 99 setup endpoints; 2,584 hold endpoints, 2,696 hold buffers to 20 ps (43.1 min)
   grt_post.tcl:  547 hold endpoints, 957 hold buffers; worst slack max +26.7 ps, min +19.7 ps (15.7 min)

The stage took 106.8 minutes (104.7 in the tenth pass); the released end segments took about 125 of the repair's buffers (2,588 against 2,463 in 1,584 nets against 1,470).

Detailed route
--------------

Eight passes in 56.5 min on 15 threads (peak 30.3 GB), and no violation left (72.8 min and twelve passes in the tenth pass):

.. code-block:: text

   36782 9091 7433 484 21 17 17 0

Finish and timing ECO
---------------------

The finish stage (9.1 min) read setup at -4.9 ps (TNS -7.1 ps) on the flow's extraction and hold at or over the margin, with 116 pins over 110 ps (205 in the tenth pass); the worst, 344.8 ps at ``wire64780/A``, is a payload input's repair chain (``input113`` to ``u_dispatch/beat_q[2]``) whose buffer ``wire64780`` the stage's legalization drew off an engine into the east channel at (281.0, 288.4) um, so that the net from ``wire70697`` in the centre channel crosses engine column 2 (237 um of wire, most of it on M2 to M5).
A probe of the clock pins at TT on this database (the functional constraints and the finish stage's SPEF, typical libraries) found none over 60 ps, the worst 36.6 ps at ``u_collect/cand_data[14]``; the same probe on the tenth pass's database read its sign-off's 8 pins and 69.4 ps exactly.
``make cluster-eco-vt``:

.. code-block:: text

   eco-vt before: worst setup -4.9 ps, worst hold 7.5 ps, 24 pins over their slew limit
   eco-vt: 0 clock gates to SLVT ()
   eco-vt skew: round 1, estimate 80.8 ps, from u_header/range_proto[110]$_DFF_P_/CLK (411.9 ps) to u_engine_3/clk (492.7 ps)
   eco-vt: round 1, 6 setup endpoints under the margin, 65 cells to SLVT, 0 undone for hold
   eco-vt after round 2: worst setup 5.1 ps, worst hold 7.5 ps, 19 pins over their slew limit
   eco-vt: 65 swaps

Routed again, the engines' clocks came out closer than in the tenth pass (``u_engine_3``'s latest register estimated at 492.7 ps against 515.2 ps), so the skew estimate was under its 95 ps target from the start and the new step made no move.

Trials on the hops beside the run
---------------------------------

Two probes ran the stage's own setup and global route (``grt_pre.tcl`` and ``GLOBAL_ROUTE_ARGS``) on this pass's clock tree, 4 threads each, beside the global route stage; neither changed the pass.

* The global router's grid after its route (``dbGCellGrid`` capacity and usage, routing cells of 570 nm): along the row of ``ps_hop_1_299`` (y = 274.7 um), which the tenth pass routed down the channel to the halo strip and back (291.8 ps on the stage's parasitics here), every routing cell over engine column 2 has 9 M6 tracks with 6 used, so 3 free, and the channel cells beside it have free M2, M4 and M6 too. The detour is what the extra rounds left behind once the overflow that caused it had gone; nothing makes the router straighten a net afterwards.
* An incremental route of the 51 hops over 110 ps, each marked for routing again by reconnecting its load pin (first try) or by moving its load repeater one site and back (second try), kept every slew to 0.1 ps: the nets were not routed again, or took the same routes. Both tries are recorded here and not kept in the flow.

The routed top holds 81,101 logic cells (12,973 flops; 81,050 in the tenth pass), 4.2% of them SLVT, at 86.2% utilization.
Read hop by hop from the routed DEF (1,584 hop nets), as in the tenth pass:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Hops
     - Ninth pass
     - Tenth pass
     - Eleventh pass
   * - more than 20 um of M2 and M4
     - 53
     - 22
     - 14
   * - more than 5 um of horizontal M2 or M4 within y = 178 to 242 um (the spine and its halo strips)
     - 54
     - 23
     - 14
   * - more than 40 um of M3
     - 385
     - 321
     - 288

The fourteen hops in the halo strips are bits 222 to 232 and 288 to 301 again, over the two middle engine columns: this pass changed nothing that moves a hop, and the global route's nine extra rounds (ten in the tenth pass) left fewer of them there.

Sign-off
--------

``signoff run signoff/pf_cluster.toml -D variant=top14 -j 8 --record --out build/signoff/pf_cluster_top14`` on the ECO's database (54.3 min, beside the B0 stages and the own checks), with the clock and record rows taken off the pending list before it started (the clock-pin probe above had found no pin over 60 ps):

.. code-block:: text

   SIGNOFF OPEN pf_cluster (not signed off): 26 passed; open: drc, electrical; not applicable: lock, frozen,
                antenna, rebuilt, faults, record
   slack: 36 of 36 pass; setup at SS +4.2 ps (pay_flow[13] to a dispatcher flow table register),
          hold at FF +7.5 ps (func and shift)
   clocks: 16 of 16 pass; worst clock pin 36.6 ps at TT (69.4 ps on 8 pins in the tenth pass); port registers
           within 21.6 ps of the mean arrival at SS (47.2 ps allowed)
   routing 6 of 6, lvs 7 of 7: pass
   drc: 3 of 4; M4.W.3 5,034 (the tool row, the SRAM pads inside the engines; 5,255 in the tenth pass)
   electrical: 19 pins over 160 ps at SS (33 in the tenth pass): 17 pass-through repeater inputs, worst
               u_passthru/ps_rep_2_301/A 276.1 ps, and two repair buffers' inputs, wire64780/A 335.1 ps (the
               payload input's chain above) and wire64567/A 161.6 ps
   ir: 1.61% VDD at u_engine_0, 1.51% VSS at u_engine_7 (at most 1.7%)
   power: 454.9 mW

The run recorded the top's figures in ``runs/signoff.csv`` (``--record``), so the record check has its row from this pass on.
Every miss is on the pending list, so the verdict is ``SIGNOFF OPEN``.

Revision B0 of the top
----------------------

``make cluster-b0-vt CLUSTER_B0_VARIANT=top14 NUM_CORES=7`` (15.3 min, beside the A0 sign-off) on a copy of the routed A0 top, with B0's functional constraints and without the clock-gate and skew steps (``ECO_CLOCK_GATES=0``, ``ECO_SKEW=0``, the clock network being frozen):

.. code-block:: text

   eco-vt before: worst setup 5.1 ps, worst hold 2.5 ps, 116 pins over their slew limit
   eco-vt: round 1, 0 setup endpoints under the margin, 87 cells to SLVT, 0 undone for hold
   eco-vt: round 2, 0 setup endpoints under the margin, 1 cells to SLVT, 0 undone for hold
   eco-vt after round 3: worst setup 5.1 ps, worst hold 2.5 ps, 77 pins over their slew limit
   changes: 88 of 81109 instances are touched (0.11%), against a limit of 3% (2433).
   CHANGES PASS: 0 fault(s)

With 20 ps of hold margin at global route, B0's hold (10 ps of uncertainty) holds at +2.5 ps without a swap.
The change note (``b0_changes.rst``, written by ``eco/changes.tcl``) lists the 88 swaps, all for slew.

``signoff run signoff/pf_cluster_b0.toml -D variant=top14 -j 7 --record --out build/signoff/pf_cluster_b0_top14`` (60.3 min):

.. code-block:: text

   SIGNOFF OPEN pf_cluster_b0 (not signed off): 27 passed; open: drc, electrical; not applicable: lock, antenna,
                rebuilt, faults, record
   frozen, slack 36 of 36, clocks, routing 6 of 6, lvs 7 of 7: pass
   slack: setup at SS +4.2 ps, hold at FF +2.5 ps with 10 ps of uncertainty (func and shift)
   drc: M4.W.3 5,034 (the tool item, as in A0)
   electrical: 77 pins over 110 ps at SS (163 in the tenth pass): 46 pass-through channel repeater inputs,
               17 end repeater inputs, 3 other pass-through pins, 7 repair buffers' inputs and 4 dispatcher beat_q D
               pins; worst wire64780/A 335.1 ps, then u_passthru/ps_rep_2_301/A 276.1 ps

Views
-----

``make cluster-views FLOW_VARIANT=top14`` (4.9 min) and ``make cluster-b0-views CLUSTER_B0_VARIANT=top14`` (4.4 min) wrote both revisions' hand-off views (GDS, LEF, Liberty for each corner, netlist, SPEF, SDC and routed database), each corner's Liberty in a session of its own.
The unit picture (``make cluster-units-picture UNITS_VARIANT=top14``) and the small layout picture (``make cluster-picture FLOW_VARIANT=top14``) are drawn from this pass.

What the next pass needs
------------------------

* Electrical, the hops: the fourteen hops in the halo strips are leftovers of the global router's extra rounds, with free M6 tracks along their own rows once the rounds end; route them again after the rounds (the incremental route tried here left them as they were, so the net has to be freed in a way that the router sees, or its guides rewritten along its row), or give the stage's first route fewer reasons to move them (the spine's overflow over the two middle engine columns).
* Electrical, the repair buffers: the stage's legalization draws a repair buffer that stands over an engine to the nearest edge with rows, which for ``wire64780`` was the far channel; draw it toward the net's own pins instead.
* ``make signoff`` from a clean clone, estimated at about 5.2 hours with the shortened lanes; run it whole.

The B0 run also recorded its figures in ``runs/signoff.csv``.
The end segments that the global route stage released took their repair buffers, and the 17 end repeater inputs still over 110 ps are those at the end of a hop across an engine, which stay held.
