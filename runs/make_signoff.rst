Sign-off run schedule
=====================

``make signoff`` builds both levels from a clean checkout, runs the sign-off command at each level and runs the project's own checks.
Run one after the other, these stages take about seven and a half hours by the logs below.
The target now runs them under ``make -j`` as soon as their inputs exist, and every stage is given a fixed number of threads, so that the stages that run together never ask for more than the machine's 15 cores.
The schedule below is an estimate from the logs of earlier runs of each stage, until a clean run of ``make signoff`` records its own times.

Run ``make signoff`` from a clean checkout, with ``SIGNOFF_VARIANT`` set to the top's flow variant if it is not the default.
You can follow it in ``build/signoff/times.log``, which gets a line when each stage starts and ends.
The thread counts are the variables ``SIGNOFF_ENGINE_THREADS``, ``SIGNOFF_CLUSTER_THREADS``, ``SIGNOFF_SIDE_THREADS`` and ``SIGNOFF_CHECK_THREADS``.

Stages
------

The top's flow needs only the engine's views, so the engine's sign-off and own checks run beside it.
The top's detailed route is the longest step and keeps 12 threads, and the engine's lane shares the other 3.
Once the top is routed, its sign-off takes 12 threads, its own checks 2 and its reports and views 1.

.. list-table:: Stages of ``make signoff``, with wall times from earlier logs
   :header-rows: 1
   :widths: 22 22 7 27 22

   * - Stage
     - Starts after
     - Threads
     - Work
     - Logged wall time
   * - ``signoff-engine-flow``
     - the start
     - 15
     - engine to GDS (ORFS ``finish``), then its views
     - 48 min on 8 threads, of which 31 min is detailed route
   * - ``signoff-engine-reports``
     - engine flow
     - 3
     - engine placed and final reports, B0 count, picture
     - about 2 min (B0 count and picture not timed)
   * - ``signoff-engine-judge``
     - engine reports
     - 3
     - ``signoff run signoff/pf_engine.toml``
     - 30 min on 3 threads (``SIGNOFF PASS``), measured for this record
   * - ``signoff-engine-checks``
     - engine sign-off
     - 3
     - ``checks-engine``, ``checks-engine-faults``
     - about 5 min on 4 threads
   * - ``signoff-engine-extra``
     - engine checks
     - 3
     - later engine stages (none yet)
     -
   * - ``signoff-cluster-flow``
     - engine flow
     - 12
     - top to GDS (ORFS ``finish``)
     - 4 h 22 min, of which 3 h 05 min is detailed route on 12 threads
   * - ``signoff-cluster-judge``
     - top flow, engine sign-off
     - 12
     - ``signoff run signoff/pf_cluster.toml``
     - 55 min on 8 threads
   * - ``signoff-cluster-checks``
     - top flow, engine lane
     - 2
     - top scan shift, control X, flat timing, targets
     - 41 min on 4 threads, of which 26 min is the scan chains and shift
   * - ``signoff-cluster-reports``
     - top flow, engine lane
     - 1
     - top placed and final reports, views, picture
     - 10 min on 4 to 6 threads (picture not timed)
   * - ``signoff-cluster-nested``
     - top sign-off, top checks
     - 1
     - ``checks-cluster-nested`` on the sign-off's DRC markers
     - 5 s
   * - ``signoff-cluster-extra``
     - nested check, top reports
     - 12
     - later top stages (none yet)
     -

The engine's times come from its base build (``build/engine/logs/asap7/pf_engine/base``), on 8 threads.
The top's come from the fourth pass (``build/cluster/logs/asap7/pf_cluster/top5``), which ran on 6 threads up to global route, on 12 for detailed route and on 4 to finish.
The engine's sign-off was run on 3 threads for this record, on the same engine, while the machine carried other work.
The top's sign-off time is that of the fourth pass's run with ``-j 8``, and the own check times are those of the same builds.

The top's flow goes through ``cluster-route``, which fails while the router's markers remain.
That failure stops the top's sign-off, checks and reports, while the engine's lane runs to its end.
Each stage's make runs one job at a time, because the flow's own makefile races on its SDC files under a parallel make.
The engine's views are written again only when the engine's final database is newer than them.
New views would send the top's flow back to synthesis, which reads the engine's Liberty.

Total
-----

The engine's flow, the top's flow and the top's sign-off lie on the critical path.
The engine's lane (about 40 min) ends well inside the top's flow, and the top's own checks run beside its sign-off.

.. list-table:: Critical path
   :header-rows: 1
   :widths: 40 30 30

   * - Step
     - From the logs
     - Expected at the new thread counts
   * - Engine flow and views
     - 48 min
     - 48 min or less
   * - Top flow
     - 4 h 22 min
     - 4 h 22 min
   * - Top sign-off, beside the top's own checks (41 min), with the nested check after both
     - 55 min
     - 45 min
   * - Total
     - 6 h 05 min
     - 5 h 55 min

The top's sign-off is expected to be shorter on 12 threads than on 8, because DRC, its longest check, runs 336 windows of one thread each.
On the third pass the whole run took 35 min on 12 threads, with 303 thread-minutes of DRC windows against 343 on the fourth pass.
No gain is counted for the engine's flow on 15 threads, although its detailed route kept only 4.5 of 8 threads busy.

The estimate rests on the fourth pass's detailed route, whose six passes took 31, 41, 33, 32, 23 and 18 min.
The flow now lets the router go on to pass 8 and stop once it is clean, so a route that needs all nine passes would add about 50 min.
The third pass's route took 3 h 38 min on 13 threads, and a route like that would end the run about half an hour past six hours.
This total is an estimate until a clean run of ``make signoff`` records its stages.

Memory
------

The top's detailed route peaked at 23 GB and the engine's at 16 GB.
No two stages have been measured together, and the sign-off command limits only its own tools to 80% of the memory.

Times log
---------

Each stage writes a line to ``build/signoff/times.log`` when it starts and when it ends, with its wall time in minutes.
A stage that fails is logged as failed, and the stages after it in its lane still run.
``signoff-build`` and ``signoff-run`` then fail, and so does ``make signoff``.
A failed flow stops the stages that need its database.
A trial of this logic on trivial stages that use the same stamps, one of them failing after a passing flow, wrote this log, and make then printed ``t-run: failed stages: t-lane-1`` and exited with status 2:

.. code-block:: text

   2026-12-25 12:01:26 t-all started for a trivial test
   2026-12-25 12:01:26 t-flow started on 2 threads
   2026-12-25 12:01:28 t-flow ended after 0 min
   2026-12-25 12:01:28 t-report started on 1 thread
   2026-12-25 12:01:28 t-lane-1 started on 1 thread
   2026-12-25 12:01:29 t-report ended after 0 min
   2026-12-25 12:01:31 t-lane-1 failed after 0 min
   2026-12-25 12:01:31 t-lane-2 started on 1 thread
   2026-12-25 12:01:31 t-judge started on 1 thread
   2026-12-25 12:01:33 t-lane-2 ended after 0 min
   2026-12-25 12:01:35 t-judge ended after 0 min
   2026-12-25 12:01:35 t-all failed after 0 min

With a failing flow, make ran none of the stages after it, logged the flow as failed and exited with status 2.
With every stage passing it exited with status 0.
``make -n signoff`` on a clean clone lists every stage in the order above with its thread count, given empty files in place of the two final databases, which the own checks' rules name.

Later stages
------------

Stages that come later, such as revision B0, join through two lists of make targets, which run in the order given.
Engine stages run in the engine's lane on 3 threads, beside the top's flow.
Top stages run on 12 threads once the top's sign-off, checks and reports are done.
``signoff-config-NAME`` runs the sign-off of ``signoff/NAME.toml``.
For B0 the lists would read:

.. code-block:: make

   SIGNOFF_ENGINE_EXTRA = engine-b0 signoff-config-pf_engine_b0
   SIGNOFF_CLUSTER_EXTRA = cluster-b0 signoff-config-pf_cluster_b0

The B0 stages are not in the estimate above.
The top's B0 stages add their own time after the A0 sign-off.
