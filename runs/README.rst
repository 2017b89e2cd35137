Runs
====

Each level keeps its own table of runs, one row for each run that decided something, failed ones too.
The table below holds the latest run of each level and of the bench.
Setup slack is at the slow corner and hold the worst over the corners, both in ps.
Figures through a macro rest on the SRAMs' typical-only views and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 18 22 9 9 9 9 7 9 18

   * - Level
     - Stage reached
     - WNS
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area (um²)
     - Record
   * - ``pf_engine``
     - GDS, ``SIGNOFF PASS`` (tree of d785831)
     - +34.4
     - 0
     - +10.1
     - 0
     - 0
     - 3,064
     - ``engine/runs.rst``, ``signoff.csv``
   * - ``pf_cluster``
     - GDS, thirteenth pass (``top16``), current RTL, in ``make signoff``: ``SIGNOFF OPEN`` with 28 checks passed (only the M4.W.3 tool item open); B0 ``SIGNOFF OPEN`` with 28 (53 pins over 110 ps at SS, pending, and the tool item)
     - +6.1
     - 0
     - +12.1
     - 0
     - 0
     - 13,736
     - ``cluster/route_top13.rst``, ``make_signoff.rst``, ``runs.rst``, ``signoff.csv``
   * - ``pf_cluster``
     - GDS, twelfth pass (``top15``), current RTL, ``make signoff`` from a fresh clone: ``SIGNOFF FAIL`` with 25 checks passed (3 clock pins at 60.9 ps at TT; pass-through slew); B0 ``SIGNOFF FAIL`` with 26
     - +8.9
     - 0
     - +11.1
     - 0
     - 0
     - 13,726
     - ``cluster/route_top12.rst``, ``runs.rst``
   * - bench
     - twelve runs on the current RTL; the gate-level runs on the thirteenth pass's netlists, from random starts too, in its sign-off
     - 
     - 
     - 
     - 
     - 
     - 
     - ``bench.rst``

The RTL is frozen at commit 0457d83, and every run from the third top pass on uses it.
A later RTL change needs a reason from a report, a review finding or a failing test, recorded with the change.
Commit 209b134 guards the engine's simulation-only assertions on a reset of eight cycles or more; its reason is the top's gate-level runs (0 of 22 passed on the routed third pass, 22 of 22 with the guard), and it leaves the synthesized engine unchanged.
Commit 2165688 makes the dispatcher reserve a context at a header's acceptance; its reason is the bench's ``+test=stop``, which fails on the dispatcher before it with 143 errors (``bench.rst``), and the twelfth and thirteenth passes lay it out.

Other records: ``engine/contexts.rst`` holds the cell count at first synthesis and the choice of 24 contexts, ``engine/b0_count.rst`` the instances that revision B0 would touch, and ``r12_spine/README.rst`` the spine's global-route check.

Own checks
----------

The floorplan and scan check (``flow/scripts/check_floorplan.tcl``, run by ``make ci``) passes on the placed engine and was seen to fail on two bad inputs: a copy of the placed database with node bank 0 turned to R0 (its keep-out strip and its orientation fail), and the top's flow settings given for the engine (``MAX_ROUTING_LAYER`` M7 against M5).
The B0 count (``make engine-b0-count``) fails with a limit of 0.1% and on a missing SPEF, as ``engine/b0_count.rst`` records.
