Sign-off run
============

``make signoff`` builds both levels from a clean checkout, runs the sign-off command at each level, runs the project's own checks, and then makes and judges revision B0 at each level.
Its stages run under ``make -j`` as soon as their inputs exist, and every stage has a fixed number of threads, so that the stages that run together never ask for more than the machine's 15 cores.
You can follow it in ``build/signoff/times.log``, which gets a line when each stage starts and ends.
The thread counts are the variables ``SIGNOFF_ENGINE_THREADS``, ``SIGNOFF_CLUSTER_THREADS``, ``SIGNOFF_SIDE_THREADS`` and ``SIGNOFF_CHECK_THREADS``, and the top's flow variant is ``SIGNOFF_VARIANT`` (``top15``).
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

The detailed route took 56.5 min on the earlier machine (eleventh pass, 15 threads), so on this machine the top's flow alone needs about 5 hours, and ``make signoff`` about 7 hours from the top's synthesis to the B0 sign-off, with the engine's 72 min before it.
A run on this machine may therefore have to be stopped and resumed in the same clone to finish.

Where the run stands
--------------------

The run was stopped by hand at 21:02, 4 h 39 min after ``make signoff`` started, in the top's detailed route: its first two passes had left 37,214 and then 9,427 violations, close to the eleventh pass's 36,782 and 9,091 (``cluster/route_top12.rst``).
So the top's A0 and B0 have not been judged in this run; both engine revisions signed off.
Started again in the same clone, ``make signoff`` keeps the engine's and the top's finished stages and goes on from the top's detailed route, which starts again from the global route stage's database; the engine's sign-off stages run again beside it, since they are not file targets.
From the stage times above, the rest takes about 1.5 hours of detailed route, about 15 min to finish and for the timing ECO, and about 1.5 to 2 hours for the sign-offs and the B0 lane.
