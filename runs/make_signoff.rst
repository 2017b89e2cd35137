Sign-off run
============

``make signoff`` builds both levels from a clean checkout, runs the sign-off command at each level, runs the project's own checks, and then makes and judges revision B0 at each level.
Its stages run under ``make -j`` as soon as their inputs exist, and every stage has a fixed number of threads, so that the stages that run together never ask for more than the machine's 15 cores.
You can follow it in ``build/signoff/times.log``, which gets a line when each stage starts and ends.
The thread counts are the variables ``SIGNOFF_ENGINE_THREADS``, ``SIGNOFF_CLUSTER_THREADS``, ``SIGNOFF_SIDE_THREADS`` and ``SIGNOFF_CHECK_THREADS``, and the top's flow variant is ``SIGNOFF_VARIANT`` (``top16``).
A stage whose make targets are up to date does nothing, so a stopped run resumes where it stopped when you start it again in the same clone.

The run of the thirteenth pass
------------------------------

The thirteenth pass routes the twelfth pass's clock tree again (``cluster/route_top13.rst``), so its stages up to the clock tree are the twelfth pass's, built by that pass's ``make signoff`` in the same clean clone and copied, with their dates, into the new variant's folder.
In that clone the global route ran as ``make cluster-grt FLOW_VARIANT=top16 NUM_CORES=12`` (132.8 min) and the rest of the top's flow as the ``signoff-cluster-flow`` stage (``make signoff-cluster-flow SIGNOFF_VARIANT=top16 SIGNOFF_CLUSTER_THREADS=14``, 153 min: detailed route, fill and extraction, threshold-voltage ECO).
``make signoff`` then started at commit f9f7c95 and was stopped by hand after 17 minutes, in the engine's sign-off, to let the B0 lanes start earlier (commit f7aa08c); it started again at f7aa08c:

.. code-block:: text

   2026-12-28 14:53:42 signoff started for variant top16
   2026-12-28 14:53:56 signoff-engine-flow ended after 0 min
   2026-12-28 14:53:56 signoff-engine-b0 started on 3 threads
   2026-12-28 14:53:56 signoff-engine-reports started on 3 threads
   2026-12-28 14:53:57 signoff-cluster-flow ended after 0 min
   2026-12-28 14:58:51 signoff-engine-reports ended after 5 min
   2026-12-28 14:58:51 signoff-engine-judge started on 3 threads
   2026-12-28 15:44:17 signoff-engine-judge ended after 45 min
   2026-12-28 15:44:17 signoff-cluster-judge started on 6 threads
   2026-12-28 15:51:55 signoff-engine-checks ended after 8 min
   2026-12-28 16:05:17 signoff-engine-b0 ended after 71 min
   2026-12-28 16:05:17 signoff-engine-b0-judge started on 3 threads
   2026-12-28 16:05:17 signoff-cluster-b0-eco started on 6 threads
   2026-12-28 16:16:30 signoff-cluster-b0-eco ended after 11 min
   2026-12-28 16:52:08 signoff-engine-b0-judge ended after 47 min
   2026-12-28 16:52:08 signoff-cluster-b0 started on 6 threads
   2026-12-28 16:56:30 signoff-engine-extra ended after 4 min
   2026-12-28 17:14:57 signoff-cluster-reports ended after 18 min
   2026-12-28 17:45:23 signoff-cluster-judge ended after 121 min
   2026-12-28 17:59:13 signoff-cluster-checks ended after 63 min
   2026-12-28 17:59:19 signoff-cluster-nested ended after 0 min
   2026-12-28 18:02:52 signoff-cluster-b0-checks ended after 66 min
   2026-12-28 18:49:33 signoff-cluster-b0 ended after 117 min
   2026-12-28 18:49:43 signoff-cluster-b0-nested ended after 0 min
   2026-12-28 18:49:43 signoff ended after 236 min

It found the engine's flow and views and the top's flow through its threshold-voltage ECO up to date: the top's fill and extraction now run under the ECO's own test, so they no longer fill the routed database again in a resumed run (commit f9f7c95).
The engine's sign-off, own checks and B0 lane ran again, since they are not file targets: ``SIGNOFF PASS pf_engine: 28 passed`` and ``SIGNOFF PASS pf_engine_b0: 29 passed``, and every own check passed on both engine revisions.
With the engine's B0 lane started at once, the top's B0 ECO started 71 min into the run, as soon as the B0 engine's views existed, and the top's B0 sign-off 67 min after its A0 one; in the twelfth pass's run the top's B0 ECO waited for the engine's A0 sign-off, its own checks and its whole B0 lane (115 min) before it started.

The top's A0 sign-off ended ``SIGNOFF OPEN pf_cluster (not signed off): 28 passed; open: drc``, on the M4.W.3 tool item alone.
The top's B0 sign-off ended ``SIGNOFF OPEN pf_cluster_b0 (not signed off): 28 passed; open: drc, electrical``, on the same tool item and on 53 pins over B0's 110 ps at SS, both pending.
The top's own checks passed on both revisions, the nested black-box check among them on each sign-off's own markers.
The figures of the thirteenth pass were recorded in ``signoff.csv`` by ``--only ... --record`` runs on the same databases beside the sign-offs (``cluster/route_top13.rst``, section *Sign-off*), so each sign-off's record item compared its figures with this pass's.
``make signoff`` therefore ended ``signoff ended after 236 min``, with no stage failed: no sign-off of the top fails, though neither passes.

Stage times on this machine
---------------------------

In the twelfth pass's run (a fresh clone, from synthesis on) the flow's multi-threaded stages on this machine took about 1.9 times as long as on the one on which the earlier passes ran, and the top's global route stage, mostly single-threaded, 1.17 times:

.. list-table::
   :header-rows: 1
   :widths: 36 16 24 24

   * - Stage
     - Threads
     - Twelfth pass's run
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

