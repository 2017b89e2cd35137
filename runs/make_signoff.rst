Sign-off run
============

``make signoff`` builds both levels from a clean checkout, runs the sign-off command at each level, runs the project's own checks, and then makes and judges revision B0 at each level.
Its stages run under ``make -j`` as soon as their inputs exist, and every stage has a fixed number of threads, so that the stages that run together never ask for more than the machine's 15 cores.
You can follow it in ``build/signoff/times.log``, which gets a line when each stage starts and ends.
The thread counts are the variables ``SIGNOFF_ENGINE_THREADS``, ``SIGNOFF_CLUSTER_THREADS``, ``SIGNOFF_SIDE_THREADS`` and ``SIGNOFF_CHECK_THREADS``, and the top's flow variant is ``SIGNOFF_VARIANT`` (``top8``).

The run in a fresh clone
------------------------

``make signoff`` ran in a fresh clone of commit 251f89b, on a machine whose build folder was empty, from 17:31 on 2026-12-25.
It was stopped by hand three times and resumed each time after a commit (``git pull`` in the clone), because the top's clock tree and global route needed fixes that only this run showed:

.. code-block:: text

   2026-12-25 17:31:42 signoff started for variant top8
   2026-12-25 17:31:42 signoff-engine-flow started on 15 threads
   2026-12-25 18:00:39 signoff-engine-flow ended after 29 min
   2026-12-25 18:00:39 signoff-cluster-flow started on 12 threads
   2026-12-25 18:02:51 signoff-engine-reports ended after 2 min
   2026-12-25 18:26:04 signoff-engine-judge ended after 23 min
   2026-12-25 18:31:15 signoff-engine-checks failed after 5 min
   2026-12-25 18:55:46 signoff stopped by hand in the top's global route, to resume at the top's clock tree with commit cce1668
   2026-12-25 19:23:13 signoff stopped by hand after the top's clock tree, to resume there with commit d160460
   2026-12-25 20:00:02 signoff-cluster-flow failed after 37 min
   2026-12-25 20:00:23 signoff stopped by hand after the top's failed global route, to resume there with commit 2fa9f63
   2026-12-25 20:00:31 signoff-cluster-flow started on 12 threads
   2026-12-25 20:31:36 signoff-engine-judge ended after 28 min
   2026-12-25 20:38:51 signoff-engine-checks ended after 7 min
   2026-12-25 20:38:51 signoff-engine-extra started on 3 threads

Each resume kept what was built: the engine's flow and views, and the top's synthesis, floorplan and placement are those of commit 251f89b; the top's clock tree is that of commit d160460, and its global and detailed routes that of commit 2fa9f63.
The commits between them change only the top's clock tree and global route scripts, the engine's bad-input checks and this record's targets, so the engine's results are those that a clean run of the last commit gives.

* The first stop: the engines' clock taps of commit 251f89b left the corner engines 55 to 80 ps late, and the global route's first trial kept 464 congested places (``cluster/route_top6.rst``).
* The second: the taps through a repeater still left engine 0 77 ps late at a 60 ps slew bound.
* The third: the last trial route of five rounds kept 7 places, and its guard stopped the stage; in the same run the flow's make inherited ``--keep-going`` and began the global route again for the finish target. The route now runs its 20 rounds without trials, stops the stage itself if it overflows, and the top's flow stops at its first failure (``-S``).
* The engine's own checks failed once, on their bad inputs: the slowed net named in ``checks.mk`` came from an earlier build and lay on no failing path of this one. The net is now picked from the build (``checks.rst``), and the checks passed on the resume.

Results
-------

.. code-block:: text

   2026-12-25 22:03:02 signoff-engine-extra failed after 84 min
   2026-12-25 22:49:50 signoff-cluster-flow failed after 169 min
   2026-12-25 22:49:50 signoff failed after 169 min

* Engine A0: ``SIGNOFF PASS pf_engine: 28 passed`` at every start, and its own checks and bad inputs pass on the resume.
* Engine B0: the ECO, its views and its change list were made again; the change list is the committed one to the byte (``engine/b0_changes.rst``), and the engine's own checks on B0 pass.
  Its sign-off ended ``SIGNOFF FAIL pf_engine_b0 (not signed off): 28 passed; failed: record``, because ``runs/signoff.csv`` had no row for ``pf_engine_b0``; that stage therefore failed.
  ``signoff run signoff/pf_engine_b0.toml --record`` on the same build then gave ``SIGNOFF PASS pf_engine_b0: 28 passed`` and wrote the row, which is committed in ``signoff.csv``; a new ``make signoff`` finds it.
* Top A0: its flow stopped at ``cluster-route`` with 2,412 router markers after nine passes (``cluster/route_top6.rst``), so the top's sign-off, own checks, reports and B0 did not run inside ``make signoff``.
  The top was finished and judged by hand afterwards, as recorded in ``cluster/route_top6.rst``.
* ``make signoff`` itself ended failed after 169 minutes of its last start, 5 h 18 min after the first.

So the issue's bar, both levels signed off by ``make signoff`` from a clean checkout within six hours, is not met: the top does not route clean.

Stage times
-----------

From this run's logs, on this machine (15 cores, 47 GB):

.. list-table::
   :header-rows: 1
   :widths: 28 8 30 34

   * - Stage
     - Threads
     - Work
     - Wall time
   * - ``signoff-engine-flow``
     - 15
     - engine to GDS, then its views
     - 29 min, of which 14 min is detailed route (17.8 GB at its peak)
   * - ``signoff-engine-reports``
     - 3
     - engine reports, B0 count, picture
     - 2 to 3 min
   * - ``signoff-engine-judge``
     - 3
     - ``signoff run signoff/pf_engine.toml``
     - 23 to 30 min, ``SIGNOFF PASS`` each time
   * - ``signoff-engine-checks``
     - 3
     - ``checks-engine``, ``checks-engine-faults``
     - 5 to 7 min
   * - ``signoff-engine-extra``
     - 3
     - engine B0: ECO, finish, views, change list, ``signoff run signoff/pf_engine_b0.toml``, own checks
     - 84 min (the B0 ECO, finish and views most of it); failed on the B0 record row
   * - ``signoff-cluster-flow``
     - 12
     - top synthesis and floorplan
     - 3 min
   * -
     -
     - top placement
     - 17 min
   * -
     -
     - top clock tree (engine taps measured on 6 tree nets each)
     - 26 min
   * -
     -
     - top global route and its repair
     - 30 min
   * -
     -
     - top detailed route, passes 0 to 8
     - 2 h 19 min, 23.8 GB at its peak

An uninterrupted run needs the engine's flow (29 min), the top's flow to GDS (about 1 h 16 min up to detailed routing, the route itself, and about 20 min to finish), the top's sign-off (43 min on 10 threads in the fifth pass) and the top's B0 after it.
The engine's lane, B0 included, ends inside the top's detailed route.

Memory
------

The top's detailed route peaked at 23.8 GB, beside the engine's B0 lane (the engine's own detailed route peaked at 17.8 GB, alone).
The machine's 47 GB held both.
