Engine B0 instance count
========================

Revision B0 may touch at most 3% of a level's instances, so the instances that its limits would touch are counted on the routed A0 database before A0 is signed off.
Run ``make engine-b0-count`` after ``make engine-finish``.
The script (``flow/scripts/count_b0.tcl``) times the engine in one session for each sign-off mode, from the mode's SDC and the flow's SPEF at each corner, with the hold uncertainty raised to B0's 10 ps.
It then counts:

* every data net with a pin over 110 ps at any corner, as one instance (its driver resized, or one buffer added);
* every hold endpoint under 10 ps of slack, as the number of ``BUFx2_ASAP7_75t_R`` that would close it, from that buffer's mean delay on the engine at the fast corner (13.5 ps).

Endpoints are joined over the modes, and each one keeps its largest count.
Endpoints that could share a buffer are counted apart, so the figure is an upper bound.
The script fails when the figure is over the limit, when a session fails, or when a session prints a line that it cannot read.
Its settings (``B0_SLEW_PS``, ``B0_HOLD_UNCERTAINTY_PS``, ``B0_HOLD_SLACK_PS``, ``B0_LIMIT_PCT``, ``B0_ODB``, ``B0_SPEF``, ``B0_MODES``) can be given on the make command line.

Results
-------

.. code-block:: text

   B0 count: func: 0 nets over 110 ps, 29 hold endpoints under 10 ps
   B0 count: shift: 0 nets over 110 ps, 14 hold endpoints under 10 ps
   B0 count: 29 instances (0 nets over 110 ps, 29 buffers at 29 hold endpoints) of 22186, 0.13%, limit 3% (665)
   B0 count: within the limit

.. list-table:: Instances that B0 would touch in the engine
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Routed database
     - Nets over 110 ps
     - Hold buffers
     - Instances
     - Share
   * - Before the scan enable fix (``route.rst``)
     - 21
     - 471
     - 492 of 20,612
     - 2.39%
   * - Current (``slew_hold.rst``)
     - 0
     - 29
     - 29 of 22,186
     - 0.13%

The shift mode's 14 endpoints are all among the functional mode's 29.
With the slack threshold at zero (``B0_HOLD_SLACK_PS=0``), which is the B0 hold limit itself, the current engine needs no instance at all.
The 10 ps threshold also counts what a B0 repair with a 10 ps hold margin would touch.

Failing runs
------------

With the limit made impossible (``make engine-b0-count B0_LIMIT_PCT=0.1``) the script fails:

.. code-block:: text

   B0 count: 29 instances (0 nets over 110 ps, 29 buffers at 29 hold endpoints) of 22186, 0.13%, limit 0.1% (22)
   [ERROR FLW-0955] B0 count: 29 instances exceed 0.1% of the level's 22186.
   make: *** [Makefile:60: engine-b0-count] Error 2

With a SPEF that does not exist, the mode's session stops and the count fails with ``FLW-0952``.

The count covers the engine alone.
The top's count needs the routed top, which is not built yet.
