Twelfth pass of the top
=======================

This pass (flow variant ``top15``) lays out the current RTL, in which the dispatcher reserves a context on an engine in the cycle after a header's handshake (commit 2165688, *Cluster plan*, Data flow at the top), under the current constraints: 110 ps on every net in B0, the reset bound through the synchronizers' clear arcs, and shift modes that hold the scan flops' SE pins rather than the ``scan_en`` port (commit ee7e058).
It runs inside ``make signoff`` in a fresh clone (``make_signoff.rst``), from synthesis on, with the scripts of the eleventh pass (``route_top11.rst``) unchanged, the top's flow on 12 threads and the engine's lanes on 3 beside it.

Synthesis and placement
-----------------------

``tests/top/count_cells.sh`` gives 43,077 synthesized cells for the top with the engine as a black box (12,818 flip-flops, 296 clock gates), under the bound of 1.5 x 34,000.
The floorplan, the pass-through stages and the fences are the eleventh pass's: 261 and 259 hop rows and 316 and 318 hop slots on the north and south sides, no channel repeater off its bit's height.
The resize stage's repair read setup at -55.8 ps (TNS -101.3 ps) on the flow's estimate at 85% utilization (eleventh and tenth passes: -23.7 ps), and detailed placement drew no new cell off an engine.
Placement took 25.3 min, against 13.6 min on 15 threads for the tenth pass on the earlier machine.

Clock tree
----------

The clock tree stage (33.7 min; 17.8 min for the tenth pass) put the top's registers at a mean of 463.2 ps at SS and the engines' pins at 277.0 to 288.2 ps, so each engine's registers at 452.5 to 463.7 ps (the tenth pass: pins at 260.8 to 287.3 ps).
After its hold repair (3,533 hold buffers) it read setup at -12.8 ps (TNS -53.9 ps) and hold at +9.8 ps on placement parasitics.

Both new constraint sets were read on this database (``flow/scripts/report_placed.tcl`` with ``REPORT_ODB`` on ``4_cts.odb``, propagated clocks, placement parasitics, both corners):

.. code-block:: text

   shift mode (pf_cluster_shift.sdc): 0 unconstrained endpoints, setup met (worst +711.1 ps, a
     clk-to-pclk crossing), hold +9.73 ps at u_passthru/west_q[293] D, the dispatcher's scan inputs
     behind clock gates among the ten worst (u_dispatch/slot_tag[1] SI +9.90 ps)
   func mode (pf_cluster_func.sdc), bound from rst_n through u_reset_sync.u_core_sync's clear, on
     through u_apb/u_req_sync's set to u_apb/core_addr[3] D: 883.6 ps against 907.9 ps, +24.4 ps

So the registers behind the clock gates are timed in shift mode and meet both checks on this estimate, and the reset bound, which now runs on past the synchronizers, has 24.4 ps left at the clock tree stage.
The path runs through two asynchronous arcs (the core synchronizer's clear, then the APB request synchronizer's set) and a chain of five wire buffers from the synchronizer to the APB block.
The global route stage's repair reads the same constraints at its end (``grt_post.tcl`` sources the flow constraints, which set the preset and clear arcs), so it sees the path.

Global route and later
----------------------

The global route stage started at 17:27 on 2026-12-27.
The stage took 124.9 min (106.8 min in the eleventh pass), and its global route ended without overflow:

.. code-block:: text

   global route: 1,184,528 um on 76,580 nets, total overflow 0 (M2 to M4 at 31 to 32% usage, M6 at 20%)
   pass-through release: 107 held nets over 75 ps released to the slew repair, 101 kept held (they cross an engine)
   repair_design (110 ps less 32%): 1,710 slew violations; 2,150 buffers in 1,357 nets, 390 cells resized (29.5 min)
   legalize: 29 new cells over the engines drawn to their nearest edge with rows
   repair_timing: 399 setup endpoints; 2,568 hold endpoints, 2,883 hold buffers to 20 ps (52.0 min)
   grt_post.tcl: 529 hold endpoints, 824 hold buffers; worst slack max +6.25 ps, min +20.01 ps

The eleventh pass left the stage at +26.7 ps and +19.7 ps.
Read again on this stage's database as at the clock tree stage (placement parasitics), the reset bound from ``rst_n`` to ``u_apb/core_addr[3]`` had 98.6 ps left, where it had 24.4 ps after the clock tree, and shift mode met setup and hold (+11.4 ps at ``u_dispatch/gen_engine[7].u_table/tag[32]`` SI) with no endpoint unconstrained.
Detailed route
--------------

The detailed route started at 19:45 on 12 threads.
Its first pass ended with 37,214 violations after 39.1 min and its second with 9,427 after 41.4 min (eleventh pass: 36,782 and 9,091, and no violation after eight passes in 56.5 min on 15 threads).
``make signoff`` was stopped at the start of the third pass (``make_signoff.rst``).
The router writes its database only at its end, so a resumed run routes again from the global route stage's database, and the pass's finish, timing ECO, sign-offs, own checks and B0 have not run.
