Chip integration
================

The prefilter cluster ``pf_cluster`` is delivered as one hard block, 380.68 um wide and 420.52 um tall, with its eight DFA engines, 72 SRAM macros and its own power mesh inside.
You place it, feed its flip-chip bumps, connect its ports and time it against its Liberty views.
Headers and payload enter in the middle of the north edge, candidate records leave in the middle of the south edge, APB and test enter on the west edge, and the 528-bit packet store bus passes straight through from the west edge to the east edge.
What the ports do is specified in *Cluster interface*, and the way the block is built behind them in *Cluster plan*.

Revision A0 is built to GDS, and revision B0 is made on the same routed database. Neither is signed off: A0 is open on a tool item alone, and B0 is open on the transition limit of 110 ps as well (see Open items).
The floorplan on this page comes from the routed top of the eighth pass (flow variant ``top10``, ``6_final.odb`` after its threshold-voltage ECO), described in *Eighth pass of the top*, and every later pass keeps it.
The abstract of the thirteenth pass has the same outline and the same pin spans.
The thirteenth pass (``top16``, *Thirteenth pass of the top*) lays out the current RTL, in which the dispatcher reserves a context when it accepts a header (*Cluster interface*, Headers).
It is built under the current constraints, which hold every net in B0 to 110 ps, bound the resets through the synchronizers' clear arcs and hold the scan flops' SE pins in shift mode.
Its detailed route converged in 9 passes and left no marker.
The hand-off views of both revisions are written from it (``make cluster-views FLOW_VARIANT=top16``, ``make cluster-b0-views CLUSTER_B0_VARIANT=top16``).
The sign-off figures on this page are those of its two sign-offs, ``signoff run signoff/pf_cluster.toml -D variant=top16`` and ``signoff run signoff/pf_cluster_b0.toml -D variant=top16``, both run by ``make signoff``.
Each figure on this page names the run that produced it.

Outline
-------

The origin is the lower left corner of the die, and the block is placed in R0 as the views describe it.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Item
     - Coordinates (um)
   * - Die
     - (0, 0) to (380.68, 420.52)
   * - Core
     - (7.02, 5.13) to (373.68, 415.26)
   * - North engine row, R0
     - y = 240.30 to 415.26
   * - Spine
     - y = 180.09 to 240.30
   * - South engine row, MX
     - y = 5.13 to 180.09
   * - Engine columns, each 82.62 um wide
     - x = 7.056, 101.664, 196.272 and 290.880 at their west edges
   * - Centre channel, between columns 1 and 2
     - x = 184.284 to 196.272

The cluster routes its signals on M2 to M7 and its supply mesh on M8 and M9.
Its abstract obstructs M1 to M9 over the whole outline, so you cannot route a chip net across it.
A bus that has to cross the cluster from west to east takes the pass-through ports.

Pins
----

Every signal pin lies on the die edge.
The pin placer chose the order of the pins inside each group, so take the exact shapes from the abstract (``pf_cluster.lef``), which matches the table below.

.. list-table::
   :header-rows: 1
   :widths: 34 10 14 42

   * - Ports
     - Edge
     - Layers
     - Span of the pin centres (um)
   * - ``clk``
     - north
     - M5
     - x = 190.284
   * - ``rst_n``, ``hdr_*``, ``pay_*``
     - north
     - M5, M7
     - x = 184.332 to 196.240
   * - ``cand_*``
     - south
     - M5
     - x = 191.532 to 196.236
   * - ``ps_in[527:0]``
     - west
     - M4, M6
     - y = 181.164 to 239.248
   * - ``ps_out[527:0]``
     - east
     - M4, M6
     - y = 181.164 to 239.248
   * - ``apb_*``, ``pclk``, ``presetn``, ``test_mode``, ``scan_en``, ``scan_in[8:0]``, ``scan_out[8:0]``
     - west
     - M4, M6
     - y = 240.396 to 266.028

The north and south groups sit inside the centre channel.
The pass-through bus is placed bit by bit from the south, about 0.110 um apart, with even bits on M4 and odd bits on M6.
Each ``ps_out`` bit stands at exactly the height of its ``ps_in`` bit, so a neighbour that abuts the cluster on the east can continue the bus without a jog.
``ps_out`` is ``ps_in`` two ``clk`` cycles later, and the bus is not reset.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 42

   * - Clock
     - Functional mode
     - Shift mode
     - Notes
   * - ``clk``
     - 943 ps
     - 10 ns
     - Enters at the north centre and runs down the centre channel to the spine
   * - ``pclk``
     - 5 ns
     - 10 ns
     - Asynchronous to ``clk``, and serves only the APB side at the spine's west end

Setup uncertainty is 28 ps and hold uncertainty 5 ps in A0 (10 ps in B0), with 5% derates.
The Liberty views carry the cluster's clock insertion in their arcs, so you do not add it as a latency.
The thirteenth pass's A0 sign-off (``-D variant=top16``, *Thirteenth pass of the top*, section *Sign-off*) gives the mean clock arrival at the port registers as follows:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 441.4 ps
     - 329.3 ps
     - 266.5 ps
   * - ``pclk``
     - 83.9 ps
     - 61.0 ps
     - 48.4 ps

The B0 sign-off on the same pass gives the same arrivals, because B0 leaves the clock tree as it is.
In both revisions the port registers lie within 42.5 ps of the mean arrival at SS (47.2 ps allowed).
Inside the block, the project's own clock skew check on the thirteenth pass measured 79.5 ps at SS and 59.5 ps at FF through the hierarchy (59.6 ps at FF in B0), against the 100 ps limit (*Thirteenth pass of the top*, section *Own checks*).

Both resets are active low, asserted asynchronously and released through a two-stage synchronizer in their own domain.
Both clocks must run while either reset is low.
*Cluster interface*, section *Clocks and resets*, gives each reset a minimum low time of 8 ``pclk`` cycles and 16 ``clk`` cycles, and both must be met:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Reset
     - Functional mode
     - Shift mode
   * - ``rst_n``
     - 40 ns (8 ``pclk`` cycles bind)
     - 160 ns (16 ``clk`` cycles bind)
   * - ``presetn``
     - 40 ns (8 ``pclk`` cycles bind)
     - 160 ns (16 ``clk`` cycles bind)

The constraints bound each reset input to one core period (943 ps) from the port to every register that it clears, through the synchronizers' clears and their outputs, and check no hold against it.
The bound reaches past the synchronizers only where the timer follows preset and clear arcs, which the constraints turn on for OpenSTA (``sta_preset_clear_arcs_enabled``), so set the equivalent in any other timer.
Both sign-offs of the thirteenth pass meet the bound at SS with 111.4 ps to spare from ``rst_n`` (to ``u_apb/core_addr[2]`` D, through the clears of the core synchronizer and of the APB side's synchronizer) and 315.3 ps from ``presetn``.
In shift mode ``test_mode`` bypasses the synchronizers, and both resets must stay high while the chains shift.

Port budgets
------------

Each budget is the share of the cycle that lies outside the cluster, set as input and output delay in the constraints (``pf_cluster_ports.sdc`` among the views).
It counts from the mean clock arrival at the cluster's port registers, so the cluster's own insertion is not charged to the chip.
Minimum delays are 0 on every port.
The constraints assume a ``BUFx4_ASAP7_75t_R`` driving every input and 5 fF on every output, with a transition limit on every net of 160 ps in A0 and 110 ps in B0.

.. list-table::
   :header-rows: 1
   :widths: 36 16 24 24

   * - Interface
     - Clock
     - Inputs
     - Outputs
   * - Header and payload, north
     - ``clk``
     - 425 ps
     - 425 ps
   * - Candidates, south
     - ``clk``
     - 380 ps
     - 380 ps
   * - Pass-through, west in and east out
     - ``clk``
     - 330 ps
     - 330 ps
   * - APB, west
     - ``pclk``
     - 2,000 ps (40%)
     - 2,000 ps (40%)
   * - Scan chains 0 to 7, functional mode
     - ``clk``
     - 377.2 ps (40%)
     - 377.2 ps (40%)
   * - Scan chain 8, functional mode
     - ``pclk``
     - 2,000 ps (40%)
     - 2,000 ps (40%)
   * - Every port, shift mode
     - both
     - 4,000 ps (40%)
     - 4,000 ps (40%)

``test_mode`` carries no budget in the functional and shift constraints, and ``scan_en`` none in the functional ones, because those modes hold them constant (0 in functional mode, 1 in shift mode).
In shift mode the constraints hold the scan flops' SE pins at 1 rather than the ``scan_en`` port, because the port also drives the SE pin of every clock gate, and a gate whose SE is held at 1 passes no clock edge in OpenSTA.
``scan_en`` then takes the shift budget of every port, which times it into the clock gates.
The implementation constraints time ``test_mode`` and ``scan_en`` over ten functional cycles, which is one shift cycle, so change ``scan_en`` only between shift cycles.

Every port item passes in the thirteenth pass's A0 sign-off (``-D variant=top16``) and in its B0 sign-off on the same pass (``signoff run signoff/pf_cluster_b0.toml -D variant=top16``), read from their timing reports at each corner:

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 36

   * - Item
     - A0
     - B0
     - Where
   * - Input setup, SS
     - +20.2 ps
     - +20.2 ps
     - ``pay_flow[3]`` to a flow table register of the dispatcher
   * - Output setup, SS
     - +18.7 ps
     - +18.7 ps
     - ``cand_valid``
   * - Input hold, FF
     - +19.3 ps
     - +14.3 ps
     - ``apb_pwdata[1]``
   * - Output hold, FF
     - +54.5 ps
     - +49.5 ps
     - ``ps_out[407]``
   * - Port registers off the mean arrival, SS
     - 42.5 ps (at most 47.2 ps)
     - 42.5 ps (at most 47.2 ps)
     - ``u_collect/cand_data[44]``
   * - Output transition, SS
     - none over 160 ps
     - none over 110 ps
     - every output port

The top's worst setup path (+6.1 ps at SS) runs inside the block, from the collector's free context register to a dispatcher flow table register.
The worst input path, from ``pay_flow``, has 20.2 ps to spare, so the payload source must keep within its 425 ps budget.
The ``ps_in`` paths hold with at least 41.1 ps in A0 (36.1 ps in B0).

Power
-----

The cluster is fed by flip-chip bumps on its M9 straps.
Each rail has 56 bumps in 7 columns and 8 rows, 50 um apart both ways, and the two rails are offset by 25 um in both directions:

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Rail
     - Bump columns, x (um)
     - Bump rows, y (um)
   * - VDD
     - 56.02 + 50 i, i = 0 to 6
     - 47.76 + 50 j, j = 0 to 7
   * - VSS
     - 31.02 + 50 i, i = 0 to 6
     - 22.76 + 50 j, j = 0 to 7

Each bump column stands over a bundle of five M9 straps, 2 um wide at a pitch of 4.5 um, which run the full core height (y = 5.121 to 415.269 um) and are the supply pins of the abstract.
VDD has 35 straps and VSS 36, because one VSS strap at x = 372.02 um belongs to a bundle that the die edge cuts short, and it has no bump.
``flow/cluster/bump_sources.tcl`` derives these points from the routed database, and the top's sign-off configuration takes one point on every strap under every bump (280 points a rail).
If the chip's bump grid differs, the M9 bundles of the top's grid have to follow it and the points must be written again.

The static drop limit of the specification is 2% per rail.
It is shared as 1.7% for the top and 0.3% for the engine, because the drops add.
The top's analysis ends at the engines' M5 supply pins and the engine's starts there.
Sign-off takes every bump point as an ideal source, so any drop in front of the bumps is not in these figures.

.. list-table::
   :header-rows: 1
   :widths: 20 22 22 12 24

   * - Level
     - VDD
     - VSS
     - Share
     - Run
   * - Top, fed at the bumps
     - 1.61% (11.3 mV)
     - 1.51% (10.6 mV)
     - 1.7%
     - sign-off of the thirteenth pass (``-D variant=top16``)
   * - Engine, from its pins
     - 0.24% (1.70 mV)
     - 0.23% (1.60 mV)
     - 0.3%
     - engine sign-off (*Engine static drop*)

The top meets its share on both rails.
Its worst drop lies inside an engine, at the middle of its height (``u_engine_0`` for VDD, ``u_engine_7`` for VSS).
The same sign-off estimated 455.1 mW at TT on the sustained workload, of which 411.4 mW is the eight engines at 51.4 mW each.
Both the drop and the power are estimates (see Estimates).

Scan
----

The cluster has nine chains.
Chain ``e`` (0 to 7) runs on ``clk`` from ``scan_in[e]`` through engine ``e`` and then through the top's ``clk`` flops nearest that engine to ``scan_out[e]``.
Chain 8 runs on ``pclk`` through the APB side alone, so no chain crosses between the clocks.
Every flop is on a chain except the synchronizers' own stages.
The clock gates take their test enable from ``scan_en``.

To shift, hold ``test_mode`` and ``scan_en`` at 1 and both resets at 1, and run both clocks at 100 MHz.
Every stage of an ASAP7 scan flop inverts, so a chain of odd length returns its pattern inverted.
The chain record of the thirteenth pass (``make checks-cluster-scan CLUSTER_VARIANT=top16``) gives:

.. list-table::
   :header-rows: 1
   :widths: 20 14 20 46

   * - Chain
     - Clock
     - Flops
     - Output
   * - 0, 2
     - ``clk``
     - 4,964
     - as shifted in
   * - 1, 3 to 7
     - ``clk``
     - 4,965
     - inverted
   * - 8
     - ``pclk``
     - 87
     - inverted

Each ``clk`` chain holds its engine's 3,349 flops.
The scan shift check shifted a pattern through every chain of this database in Icarus and got it back intact after exactly the chain's length, 39,805 flops in all (*Thirteenth pass of the top*, section *Own checks*).
Both sign-offs of the thirteenth pass time shift mode with every register constrained.
Shift mode meets setup with 709.9 ps to spare, and hold with 12.1 ps in A0 and 7.1 ps in B0, which adds 10 ps of hold uncertainty.
Capture with ``test_mode`` high and ``scan_en`` low is not one of the signed-off modes, so its timing has not been checked.

Views
-----

A0 views are written from the routed databases, the engine's by ``make engine-views`` into ``build/engine/views`` and the top's by ``make cluster-views FLOW_VARIANT=NAME`` into ``build/cluster/views/NAME``, where ``NAME`` is the top's flow variant (``top16`` for ``make signoff``).
B0 views are written by ``make engine-b0-views`` into ``build/engine_b0/views`` and ``make cluster-b0-views CLUSTER_B0_VARIANT=NAME`` into ``build/cluster_b0/views/NAME``.
They hold the same files, except that B0's own functional, shift and clock constraints (``pf_engine_b0_*.sdc``, ``pf_cluster_b0_*.sdc``) replace A0's, and the top's Liberty is read against the B0 engine.
``make signoff`` writes all four sets.
For chip integration you need the top's set, and the engine's set only to rebuild or to time the cluster flat.

.. list-table::
   :header-rows: 1
   :widths: 16 38 46

   * - Set
     - Written from
     - State
   * - Engine, A0
     - the routed engine
     - built, engine signed off
   * - Engine, B0
     - the engine's B0 ECO on the routed engine
     - built, engine B0 signed off
   * - Top, A0
     - the thirteenth pass after its threshold-voltage ECO (``make cluster-views FLOW_VARIANT=top16``, into ``build/cluster/views/top16``)
     - built, ``SIGNOFF OPEN`` on the M4.W.3 tool item alone
   * - Top, B0
     - the thirteenth pass's B0 by threshold-voltage swaps (``make cluster-b0-views CLUSTER_B0_VARIANT=top16``, into ``build/cluster_b0/views/top16``)
     - built, ``SIGNOFF OPEN`` on 53 pins over 110 ps and the M4.W.3 tool item

The top's A0 database, netlist and SPEF in ``build/cluster/views/top16`` are the same files as the thirteenth pass's ``6_final`` results, and the database is the one on which its sign-off ran.
The SPEF is the flow's own extraction.

.. list-table::
   :header-rows: 1
   :widths: 22 36 42

   * - View
     - Engine
     - Top
   * - Abstract
     - ``pf_engine.lef``
     - ``pf_cluster.lef``
   * - Liberty, SS, FF and TT
     - ``pf_engine_slow.lib``, ``pf_engine_fast.lib``, ``pf_engine_typical.lib``
     - ``pf_cluster_slow.lib``, ``pf_cluster_fast.lib``, ``pf_cluster_typical.lib``
   * - Layout
     - ``pf_engine.gds``
     - ``pf_cluster.gds``, engines merged in
   * - Netlist
     - ``pf_engine.v``
     - ``pf_cluster.v``
   * - Parasitics
     - ``pf_engine.spef``
     - ``pf_cluster.spef``
   * - Constraints
     - ``pf_engine_func.sdc``, ``pf_engine_clock.sdc``, ``pf_engine_ports.sdc``
     - ``pf_cluster_func.sdc``, ``pf_cluster_shift.sdc``, ``pf_cluster_clock.sdc``, ``pf_cluster_ports.sdc``
   * - Routed database
     - ``pf_engine.odb``
     - ``pf_cluster.odb``

Each corner's Liberty is written in a session that loads that corner alone.
The top's GDS references the four SRAM masters of the kit (``fakeram_256x64``, ``fakeram7_256x32``, ``fakeram7_64x21``, ``fakeregfile_64x64``) but does not define them, so the chip's layout must bring their real layouts.
B0 keeps the outline, the pins, the clock tree and the macros of A0, so a floorplan made with the A0 abstract holds for B0 as well.

Estimates
---------

The kit's SRAM Liberty has one typical view for every corner.
The following figures rest on it and are estimates:

* every timing path inside an engine that passes through an SRAM, at SS and at FF (the engine's constraints derate the SRAMs by 10% each way for this reason)
* the power of the engines (51.4 mW each, of which 44.3 mW is in the SRAMs, with the specification's assumed SRAM power added) and so the cluster's 455.1 mW in the thirteenth pass's sign-off
* the static drop at both levels, which rests on that power

The cluster's own port timing does not depend on the SRAM views, because every engine port is registered at the engine's boundary.

Open items
----------

Neither revision of the top is signed off.
The thirteenth pass's A0 sign-off (``-D variant=top16``) ended ``SIGNOFF OPEN`` with 28 checks passed and only the M4.W.3 item open, and its B0 sign-off ``SIGNOFF OPEN`` with 28 passed and the M4.W.3 and B0 transition items open (*Thirteenth pass of the top*, section *Sign-off*).
In both, routing, lvs, setup at SS (+6.1 ps), hold at FF (+12.1 ps in A0, +7.1 ps with 10 ps of uncertainty in B0), shift mode, the clock pins (55.4 ps at most at TT), the port items, the reset bound, equivalence, the static drop and the record pass, and the frozen check passes in B0.
In A0 no data pin is over 160 ps at any corner.
The items that are still open and matter to integration are these:

.. list-table::
   :header-rows: 1
   :widths: 24 12 32 32

   * - Item
     - Revision
     - Figure
     - Where
   * - Data-net transition
     - B0
     - 53 pins over 110 ps at SS, 38 at TT and 36 at FF, worst 136.3 ps at SS (137.2 ps at FF)
     - 12 header logic inputs on one net, 6 pins of the ``scan_en`` tree (5 repair buffer inputs, up to 132.5 ps at FF, and the SE pin of a dispatcher clock gate), 2 repair buffer inputs on dispatcher nets, a collector input, 28 pass-through repeater inputs and 4 pass-through register D pins
   * - M4.W.3 markers
     - A0 and B0
     - 5,219
     - within the SRAMs' supply pins inside the engines

All of them lie inside the block, and none is at a port.
No pin of the reset or ``test_mode`` nets is over 110 ps in B0; the ``scan_en`` pins above are, so in B0 that net misses the aging guidance's transition limit inside the block, though shift mode meets its timing.
Their drivers are SLVT already but one, so the swaps that make B0 cannot reach them; adding or sizing buffers on them needs a routed ECO.
Sign-off leaves out black boxes only for the top's own instances, so the M4.W.3 item stays open as a tool limitation.
The project's nested black-box check covers it instead, and in ``make signoff`` it placed all 5,219 markers of each revision on a supply pin of an SRAM inside an engine.
The project's own checks (scan chains, scan shift, control outputs, flat timing, clock skew, cell targets, B0 count and B0 changes) all pass on the thirteenth pass, in A0 and in B0 (*Thirteenth pass of the top*, section *Own checks*).
