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
     - GDS, eleventh pass (``top14``), ``SIGNOFF OPEN`` with 26 checks passed (every miss pending: 19 pins over 160 ps, the M4.W.3 tool item); B0 ``SIGNOFF OPEN`` with 27
     - +4.2
     - 0
     - +7.5
     - 0
     - 0
     - 13,632
     - ``cluster/route_top11.rst``, ``runs.rst``, ``signoff.csv``
   * - ``pf_cluster``
     - twelfth pass (``top15``), current RTL, in ``make signoff``: global route stage, no overflow; stopped in the detailed route after two passes (9,427 violations)
     - +6.3
     - 0
     - +20.0
     -
     -
     -
     - ``cluster/route_top12.rst``, ``make_signoff.rst``
   * - bench
     - twelve runs on the current RTL; the gate-level runs on both netlists, from random starts too, are the eleventh pass's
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
Commit 2165688 makes the dispatcher reserve a context at a header's acceptance; its reason is the bench's ``+test=stop``, which fails on the dispatcher before it with 143 errors (``bench.rst``), and the twelfth pass lays it out.

Other records: ``engine/contexts.rst`` holds the cell count at first synthesis and the choice of 24 contexts, ``engine/b0_count.rst`` the instances that revision B0 would touch, and ``r12_spine/README.rst`` the spine's global-route check.

Own checks
----------

The floorplan and scan check (``flow/scripts/check_floorplan.tcl``, run by ``make ci``) passes on the placed engine and was seen to fail on two bad inputs: a copy of the placed database with node bank 0 turned to R0 (its keep-out strip and its orientation fail), and the top's flow settings given for the engine (``MAX_ROUTING_LAYER`` M7 against M5).
The B0 count (``make engine-b0-count``) fails with a limit of 0.1% and on a missing SPEF, as ``engine/b0_count.rst`` records.
