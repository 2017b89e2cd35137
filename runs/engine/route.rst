Engine routing, GDS and sign-off
================================

The engine was taken from the clock tree through global and detailed routing, fill, the final report and the merged GDS with ``make engine-cts engine-grt engine-route engine-finish``, on 8 threads.
Timing below is from the flow's own reports: global-route estimates at that stage, and the extracted SPEF read at each corner once routed (``make engine-final-report``).

Global route
------------

Global routing met every layer's capacity at the first attempt, so no congestion map was needed to place a fix.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              243888         67717           27.77%             0 /  0 /  0
   M3              326996        135015           41.29%             0 /  0 /  0
   M4              253261         33027           13.04%             0 /  0 /  0
   M5              239992         26324           10.97%             0 /  0 /  0
   Total          1064137        262083           24.63%             0 /  0 /  0

After repair at global route, setup slack was +0.4 ps at the slow corner and hold slack +10.0 ps, with no overflow.

Detailed route: macros stacked apart
------------------------------------

The first detailed route stopped improving at 4 markers from its fourth iteration on, all M4 spacing between the bottom pin of an upper macro and the obstruction of the macro below it:

.. code-block:: text

   violation type: Metal Spacing
     srcs: inst:u_walk.g_node\[0\].u_node.u_macro net:u_walk.g_node\[1\].u_node.rdata\[0\]
     bbox = (16.9120, 89.8560) - (16.9360, 89.9040) on Layer M4

The three big macros of each column had been stacked edge to edge.
They now stand 0.48 um (ten M4 tracks) apart (``flow/engine/macro_place.tcl``), and the rebuilt engine routed with no marker.

Slew on the routed scan enable
------------------------------

The first sign-off run of the routed engine found 15 pins over the 160 ps slew limit, all on the scan enable tree that placement had buffered:

.. code-block:: text

   fail slew/func/SS: 15 pins over; worst u_ctx.g_ctx[3].u_tag_gate.u_cell/SE 0.2106 ns (at most 0.16)

Those nets had met the 110 ps repair target with global-route estimates, so the estimate of these long nets was about half of the extracted slew.
A repair on the routed database was tried: extraction in a session of its own (extraction drops the router's patches), ``repair_design`` from that SPEF (3 buffers on 32 nets), legalization, and a new detailed route of the 30 changed nets.
The router stopped in its third iteration, with 191 markers left, on a pin that the repair had not touched:

.. code-block:: text

   [ERROR DRT-1231] Pin u_match.g_cand\[4\].entry_q\[52\]$_DFF_P_/SI does not have access point

The routed database and GDS of the run before the repair stand, and the slew miss is listed as pending.
The next attempt should fix the scan enable tree before routing, where a new build costs 35 minutes, rather than on the routed wires.
The next build did so, and its record is ``slew_hold.rst``.

Results
-------

.. list-table:: Routed engine, whole sign-off run
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Value
     - Target
   * - Synthesized cells (sign-off count)
     - 18,116
     - 22,000 planned
   * - Placed cells, with tree, hold and port buffers
     - 20,603
     -
   * - Utilization (cells, taps and macros)
     - 55.1%
     - 53% at the start
   * - Setup slack, SS, functional
     - +21.5 ps
     - 0 or more
   * - Hold slack, FF, functional and shift
     - +4.8 ps
     - 0 or more (10 ps margin for B0)
   * - Clock latency, SS
     - 204 ps
     -
   * - Clock skew at registers
     - 35 ps
     - 100 ps through the hierarchy
   * - Port registers off the mean arrival
     - 12.5 ps
     - 47 ps
   * - Clock pin slew, TT
     - 26.8 ps
     - 60 ps
   * - Router markers, DRC markers beyond stock
     - 0, 0
     - 0
   * - Data pins over 160 ps slew
     - 15
     - 0
   * - Data pins over 110 ps slew (flow's report)
     - 79
     - 0 for B0

The flow's own final report, from the extracted SPEF read at each corner, gave the same setup slack (+21.5 ps) and hold slack (+4.85 ps, ``u_payload.u_buffer.u_macro/wdata_in[35]``).
Hold repair had aimed at a 10 ps margin with global-route estimates, so the payload buffer's write data ended 5 ps short of the margin that B0 needs.

The whole run (``signoff run signoff/pf_engine.toml``) failed.
Every layout, deck and timing check passed except ``electrical`` (the slew above), ``sdc`` (no port budget was given for shift mode) and ``structure`` (``test_mode`` is unread in the engine).
The last two were fixed in the sign-off configuration and passed in a run of those checks alone.
``bench``, ``coverage``, ``mutants``, ``gatesim``, ``power`` and ``ir`` fail or cannot run because five runs of the cluster bench fail on the RTL itself.
Power and static drop were therefore not measured.
