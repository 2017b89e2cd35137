Sign-off run
============

``make signoff`` builds both levels from a clean checkout, runs the sign-off command at each level, runs the project's own checks, and then makes and judges revision B0 at each level.
Its stages run under ``make -j`` as soon as their inputs exist, and every stage has a fixed number of threads, so that the stages that run together never ask for more than the machine's 15 cores.
You can follow it in ``build/signoff/times.log``, which gets a line when each stage starts and ends.
The thread counts are the variables ``SIGNOFF_ENGINE_THREADS``, ``SIGNOFF_CLUSTER_THREADS``, ``SIGNOFF_SIDE_THREADS`` and ``SIGNOFF_CHECK_THREADS``, and the top's flow variant is ``SIGNOFF_VARIANT`` (``top16``).
A stage whose make targets are up to date does nothing, so a stopped run resumes where it stopped when you start it again in the same clone.

The run of the twelfth pass
---------------------------

The run started in a fresh clone on a machine whose build folder was empty.
The engine's flow ran first on its own, as ``make signoff-engine-flow SIGNOFF_ENGINE_THREADS=12`` at commit 1c69b13, whose engine inputs are those of every later commit; ``make signoff`` then started at commit ee7e058 and found the engine's flow and views up to date.
Later commits were pulled into the clone while it ran: the bench's new run (c24f221), the specification (d852fdc) and the pending rows (845c17b, da29674, 52593ca).
None of them changes an input of the flow stages, and each came in before the stage that reads it.

.. code-block:: text

   2026-12-27 15:11:10 signoff-engine-flow started on 12 threads
   2026-12-27 16:22:42 signoff-engine-flow ended after 72 min
   2026-12-27 16:23:07 signoff started for variant top15
   2026-12-27 16:23:17 signoff-engine-flow ended after 0 min
   2026-12-27 16:23:17 signoff-engine-reports started on 3 threads
   2026-12-27 16:23:17 signoff-cluster-flow started on 12 threads
   2026-12-27 16:26:29 signoff-engine-reports ended after 3 min
   2026-12-27 16:26:29 signoff-engine-judge started on 3 threads
   2026-12-27 17:07:19 signoff-engine-judge ended after 41 min
   2026-12-27 17:07:19 signoff-engine-checks started on 3 threads
   2026-12-27 17:14:49 signoff-engine-checks ended after 8 min
   2026-12-27 17:14:49 signoff-engine-extra started on 3 threads
   2026-12-27 19:18:14 signoff-engine-extra ended after 123 min
   2026-12-27 21:02:03 signoff stopped by hand in the top's detailed route (second pass), to be resumed in the same clone
   2026-12-27 21:32:54 signoff started for variant top15
   2026-12-27 21:33:12 signoff-engine-flow ended after 0 min
   2026-12-27 21:33:12 signoff-cluster-flow started on 12 threads
   2026-12-27 21:37:52 signoff-engine-judge started on 3 threads
   2026-12-27 22:23:36 signoff-engine-judge ended after 46 min
   2026-12-27 22:31:14 signoff-engine-checks ended after 8 min
   2026-12-27 23:59:53 signoff-cluster-flow ended after 147 min
   2026-12-27 23:59:53 signoff-cluster-judge started on 6 threads
   2026-12-28 00:26:11 signoff-engine-extra ended after 115 min
   2026-12-28 00:26:11 signoff-cluster-b0-eco started on 6 threads
   2026-12-28 00:39:20 signoff-cluster-b0-eco ended after 13 min
   2026-12-28 00:39:20 signoff-cluster-b0 started on 6 threads
   2026-12-28 00:43:00 signoff-cluster-reports ended after 17 min
   2026-12-28 01:33:19 signoff-cluster-checks ended after 67 min
   2026-12-28 01:50:18 signoff-cluster-b0-checks ended after 71 min
   2026-12-28 02:06:44 signoff-cluster-judge failed after 127 min
   2026-12-28 02:06:58 signoff-cluster-nested ended after 0 min
   2026-12-28 02:41:50 signoff-cluster-b0-nested started on 1 thread
   2026-12-28 02:42:00 signoff-cluster-b0-nested ended after 0 min
   2026-12-28 02:42:00 signoff failed after 309 min

The engine's sign-off ended ``SIGNOFF PASS pf_engine: 28 passed``, with every recorded figure equal to its row in ``signoff.csv`` (setup +34.4 ps, hold +10.1 ps, 51.4 mW, 18,116 synthesized cells), so the engine built on 12 threads is the one recorded before, and the shift constraints that now time the registers behind the clock gates pass at the engine.
Its own checks passed, the flat timing check among them, which now fails on any untimed scan input in shift mode.
The engine's B0 lane made B0 again from that database, and ``signoff run signoff/pf_engine_b0.toml`` ended ``SIGNOFF PASS pf_engine_b0: 29 passed``, its record item within the recorded figures too; the own checks on B0 passed (scan shift through 3,349 flops, control X, flat timing in four sessions, clock skew, targets, the change list).

Stage times on this machine
---------------------------

On this machine the flow's multi-threaded stages took about 1.9 times as long as on the one on which the earlier passes ran, and the top's global route stage, mostly single-threaded, 1.17 times:

.. list-table::
   :header-rows: 1
   :widths: 36 16 24 24

   * - Stage
     - Threads
     - This run
     - Earlier machine
   * - engine flow to GDS and views
     - 12 (earlier 15)
     - 72 min (detailed route 38.3 min)
     - 29 min (detailed route 14 min)
   * - engine sign-off
     - 3
     - 41 min
     - 23 to 28 min
   * - top synthesis and floorplan
     - 12
     - 5 min
     - 3 min (sixth pass)
   * - top placement
     - 12 (earlier 15)
     - 25.3 min
     - 13.6 min
   * - top clock tree
     - 12 (earlier 15)
     - 33.7 min
     - 17.8 min
   * - top global route stage
     - 12 (earlier 15)
     - 124.9 min
     - 106.8 min (eleventh pass)
   * - top detailed route
     - 12 (earlier 15)
     - 131 min, twelve passes
     - 56.5 min, eight passes (eleventh pass)
   * - top fill, extraction and timing ECO
     - 12
     - 14 min
     - not timed on its own
   * - top A0 sign-off
     - 6 (earlier 8)
     - 127 min
     - 54.3 min (eleventh pass)

So on this machine the top's flow alone needs about 5.5 hours, and ``make signoff`` about 8 hours from the top's synthesis to the B0 sign-off, with the engine's 72 min before it.
A run on this machine may therefore have to be stopped and resumed in the same clone to finish.

The resumed run
---------------

The run was stopped by hand at 21:02, in the top's detailed route, and started again at 21:32 in the same clone (the stopped run's make wrote its own failure lines when its processes ended, at 21:32, and they are left out above).
It found the engine's flow and views and the top's stages through global route up to date, routed the top again from the global route stage's database (twelve passes, 131 min, no marker; ``cluster/route_top12.rst``), and ran every later stage.
The engine's sign-off, own checks and B0 lane ran again beside it, since they are not file targets: ``SIGNOFF PASS pf_engine: 28 passed`` and ``SIGNOFF PASS pf_engine_b0: 29 passed`` again, and every own check passed on both engine revisions.

The top's A0 sign-off ended ``SIGNOFF FAIL pf_cluster (not signed off): 25 passed; failed: clocks, electrical, record; open: drc``: three register clock pins at 60.9 ps against 60 ps at TT, the pass-through repeater inputs over 160 ps at TT and FF (the pending list named only the SS items), and a record row that a separate ``--record`` run had made stale while the sign-off ran; setup (+8.9 ps) and hold (+11.1 ps), shift mode, the reset bound, routing, lvs, power and the drop passed.
The top's B0 sign-off, beside it, ended ``SIGNOFF FAIL pf_cluster_b0 (not signed off): 26 passed; failed: clocks, electrical; open: drc, record``: the same three clock pins (the clock tree is A0's, frozen) and the slew items at TT and FF, with every net now held to 110 ps; setup (+8.9 ps), hold with 10 ps of uncertainty (+6.1 ps), the frozen check, routing, lvs, power and the drop passed, and its record item was within its pending row until the B0 figures were recorded.
``make signoff`` therefore ended ``signoff failed``, since its judge stages fail on a sign-off that does not pass.
The figures of both top revisions were recorded by runs of ``signoff run ... --only bench,size,placement,routing,power,slack,constrained,exceptions,record --record`` on the same databases (about 40 min each on 5 threads): the A0 one ran beside the A0 sign-off in the same clone, which made that sign-off's record row stale; the B0 one ran from a second checkout sharing the build folder, and its record was copied in once the B0 sign-off had judged its own record item. The record rows were then removed.
The own checks passed on both revisions of the top, the nested black-box check among them on A0's and on B0's own markers (all 5,271 M4.W.3 markers of A0 lie within the supply pins of the SRAMs inside the engines).
The resumed run took 309 min, and the first start 4 h 39 min before it was stopped.
