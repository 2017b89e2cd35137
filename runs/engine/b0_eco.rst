Engine revision B0 by ECO
=========================

Revision B0 takes the revised aging guidance: 10 ps of hold uncertainty in place of 5 ps, and 110 ps on data nets in place of 160 ps.
It is made by ECO on the routed A0 engine, whose RTL, scripts and database stay as they are, so ``make`` still rebuilds A0.
``make engine-b0`` copies the signed-off A0 database and its SPEF to ``build/engine_b0/a0``, and runs ``eco/b0.tcl`` on the copy:

#. time it with the B0 constraints (``constraints/pf_engine_b0_eco.sdc``) on the A0 extraction, at the slow and fast corners;
#. take out the fill, and repair data nets to 15% under 110 ps on placement estimates (``repair_design``);
#. read the extraction again, and repair hold at the fast corner to 5 ps over the 10 ps uncertainty (``repair_timing -hold``), with setup slack kept at zero or more;
#. mark every added or resized instance with its reason, in a property of the database;
#. legalize the changed cells with every other cell locked, free the wires of their nets and of their neighbours' nets, and route those nets again (incremental global route, then detailed route);
#. fill, connect the supplies and write the result as the fill stage's database.

The flow's finish stage then extracts the result and writes the GDS, and ``make engine-b0-views`` writes the B0 views in ``build/engine_b0/views`` as for A0, one corner in each session.
``make engine-b0-changes`` writes the list of changed instances (``b0_changes.rst``) from the two databases with ``eco/changes.tcl``.
The 5 ps of hold margin is kept because hold inside a block can come out a few ps worse when the top is timed flat.

Results
-------

``signoff run signoff/pf_engine_b0.toml -j 4 --record`` gave ``SIGNOFF PASS`` with 29 checks passed, on the tree of 4afd011.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 76 s
   hold/func/FF pass 0.005895 ns (at least 0), cmd_bytes[2] to cmd_bytes_q[2]$_DFF_P_/D
   slew/func/SS pass 0 pins over; worst perf_walk 0.1052 ns (at most 0.11)
   SIGNOFF PASS pf_engine_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table:: Engine before and after the ECO, both with B0 constraints
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - A0
     - B0
     - Limit
   * - Setup slack, SS
     - +34.4 ps
     - +34.4 ps
     - 0 or more
   * - Hold slack, FF, 10 ps uncertainty
     - +4.7 ps (flow)
     - +5.9 ps
     - 0 or more
   * - Worst data slew, SS
     - 105.2 ps (``perf_walk``)
     - 105.2 ps (``perf_walk``)
     - 110 ps
   * - Instances added, resized, moved, removed
     -
     - 7, 0, 0, 0
     - 3% (664 of 22,154)
   * - Nets routed again
     -
     - 355 (ECO), 424 with changed wires (sign-off)
     -
   * - Router markers, DRC beyond stock
     - 0, 0
     - 0, 0
     - 0
   * - Hold buffers (own check)
     - 1,578, 3.76% of cell area
     - 1,579, 3.76%
     - under 8%
   * - SLVT cells (own check)
     - 8.05%
     - 8.05%
     - 35% at most
   * - Flat hold, FF, func and shift (own check)
     -
     - +6.0 ps, +6.8 ps
     - 0 or more
   * - Clock skew, SS (own check)
     - 44.4 ps
     - 44.6 ps
     - 100 ps
   * - Static drop
     - 0.243%
     - 0.243%
     - 0.3%

The A0 figures with B0 constraints come from the ECO's own first timing of the copy, on the flow's extraction, which agreed with sign-off within 0.4 ps on A0.
A0 was built for B0 from the start (``slew_hold.rst``, ``b0_count.rst``), so the engine needed 6 slew buffers on 11 nets and 1 hold buffer.
The hold buffer sits on the path from the ``cmd_bytes[1]`` port to its boundary register, which had 4.7 ps.
``perf_walk`` stays at 105.2 ps, 5% under the limit: the resizer leaves the nets of ports alone.
``make checks-engine-b0`` passed every own check on the B0 database (scan shift through the chain of 3,349 flops, control outputs known after reset, flat timing, skew, hold buffers, SLVT and the instance count).

Trials that failed
------------------

The first ECO run repaired slew with no estimated parasitics.
The resizer then warns (``EST-0027``) and takes every wire as bare pins.
On the engine it still added 7 buffers and met the limit, but the same step on the top found 47 violations and left 325 pins over 110 ps, so the slew repair now estimates every net first (placement on the engine, the global route on the top) and the extraction is read again before the hold repair.
The engine was built again with the final script, and the figures above are from that build.

A final report in shift mode fails with 912 unconstrained endpoints, the registers behind the clock gates, whose ``SE`` pin the mode holds at 1.
The flow's report therefore covers the functional mode, as for A0, and shift mode is judged by sign-off and by the flat timing check, which moves the case analysis to the scan flops.

Not covered
-----------

The detailed router also rewires nets that the ECO did not free, among them 86 of the engine's 443 clock nets (the root net ``clk``, the context tag clocks and some leaf nets).
Sign-off's frozen clock tree compares the tree's cells, places and sinks, which are unchanged, and the tree's latency and skew moved by less than 0.1 ps (206.5 ps and 30.5 ps at SS).
The wires themselves were not held.

The ``record`` check was not applicable, since the run wrote its figures with ``--record``, and the B0 rows of ``runs/signoff.csv`` are not committed yet.
The flow's timer leaves new nets unextracted during the ECO, so its own B0 figures for them are estimates until the finish stage extracts the layout.
