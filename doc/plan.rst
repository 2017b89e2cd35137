Cluster plan
============

The prefilter cluster ``pf_cluster`` screens a quarter of the chip's reassembled traffic for candidate pattern matches.
Headers and payload enter on the north edge, eight copies of one hardened DFA engine ``pf_engine`` walk the payload at one byte per cycle each, and candidate records leave on the south edge.
The engines stand in two rows of four on either side of an east-west spine, which holds the top's own logic and carries the 528-bit packet store bus of a neighbouring block from west to east.
The RTL is SystemVerilog, and the cluster is built in the ASAP7 kit with OpenROAD-flow-scripts.

What you can see at the cluster's ports and registers is specified in *Cluster interface*, and the engine's ports and their rules in *Engine boundary*.
This plan describes how the cluster is built behind them, and where it is placed and clocked.

Levels and units
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 22 48 16

   * - Level
     - Instances
     - Contents
     - Synthesized cells
   * - ``pf_cluster``
     - top
     - header unit, dispatcher, collector, APB register block, pass-through pipeline, reset synchronizers
     - 48,023 of its own
   * - ``pf_engine``
     - ``u_engine_0`` to ``u_engine_7``
     - flow contexts, payload buffer, issue, walk pipeline, match queue and rule walker, table port
     - 18,116 each, at 24 contexts

Engines 0 to 3 form the north row and engines 4 to 7 the south row, numbered from west to east.
Synthesis gives 192,951 cells for the whole cluster, and it holds 72 SRAM macros.

The first estimates were 22,000 cells for the engine and 17,000 for the top.
The engine came out smaller even at the largest accepted ``NUM_CONTEXTS`` (below), and no logic is added to reach the estimate.
The top came out at almost three times its estimate, mostly in the dispatcher's flow table.
The table holds an entry for every context of every engine, 192 entries at 24 contexts, each with its flow tag, a tag comparator for the beat lookup and another for the header probe, and its payload credits.
Its eight engine slices alone take 24,576 cells, more than the whole estimate, and the rest of the dispatcher 4,451.
The collector with its input buffers (8,131 cells), the header unit with its 24 range comparators (6,011) and the 1,056 pass-through flops (2,112 cells, with an inverter each) make up most of the rest.

The size check of sign-off fails a level whose synthesized netlist exceeds 1.5 times its ``cells`` setting.
The top's setting is 34,000, so it must stay under 51,000 cells, and 48,023 leaves about 3,000 cells, or 6%.
Any RTL change at the top, in particular one that adds contexts or widens the flow table, must be checked against that bound before it lands.
The engine's setting of 44,000 leaves it far below its own bound of 66,000.

.. list-table:: Units
   :header-rows: 1
   :widths: 22 10 68

   * - Unit
     - Level
     - Work
   * - ``pf_header``
     - top
     - matches protocol and destination port against the 24 range entries, and holds the 16 root states
   * - ``pf_dispatch``
     - top
     - flow table, context allocation, payload credits and free-word counts, command and assign buses
   * - ``pf_collect``
     - top
     - an input buffer for each engine, round-robin arbitration, releases, readback to the APB block
   * - ``pf_apb``
     - top
     - APB slave in the ``pclk`` domain, the request and acknowledge handshake, core-side registers
   * - ``pf_passthru``
     - top
     - the two register stages of the 528-bit bus
   * - ``pf_reset_sync``
     - top
     - reset synchronizers and reset stages of both domains
   * - ``pf_eng_ctx``
     - engine
     - flow contexts (tag, state, offset, buffered words, byte count)
   * - ``pf_eng_payload``
     - engine
     - payload buffer and its free list
   * - ``pf_eng_issue``
     - engine
     - context pick (stage P), final reads, payload credits
   * - ``pf_eng_walk``
     - engine
     - stages S0 to S4
   * - ``pf_eng_match``
     - engine
     - match queue, rule walker, candidate FIFO and releases
   * - ``pf_eng_table``
     - engine
     - table writes and readback

SRAMs, clock gates and synchronizers are instantiated only through their wrappers (``pf_sram_*``, ``pf_rf_64x64``, ``pf_clock_gate``, ``pf_sync``).

``NUM_CONTEXTS`` in ``pf_pkg`` sets the flow contexts of every engine and moves the engine's size more than anything else.
Any value from 8 to 24 keeps the rated throughput.
It was set once, after the first synthesis, to the value that brings the engine nearest 22,000 cells.
That is 24, the largest accepted value, at 18,116 cells (13,928 at 16 contexts), and the engine outline below is derived at that size.
Each context adds 8 entries to the top's flow table, about 1,000 cells at the top, so the value is also bound by the top's size check.

Memories
--------

Every engine holds nine macros.
The kit's Liberty gives each of them one view for all corners, so any timing figure through an SRAM is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 20 22 8 16 34

   * - Table
     - Macro
     - Count
     - Size (um)
     - Addressed by
   * - Class map
     - ``fakeram7_64x21``
     - 1
     - 5.51 x 11.2
     - byte bits 7:2
   * - Node banks 0 to 3
     - ``fakeram_256x64``
     - 4
     - 16.72 x 42.0
     - state bits 9:8 select the bank, bits 7:0 the word
   * - Transition banks 0, 1
     - ``fakeram_256x64``
     - 2
     - 16.72 x 42.0
     - index bit 10 selects the bank, bits 9:2 the word, bits 1:0 the entry
   * - Rule-ID list
     - ``fakeram7_256x32``
     - 1
     - 8.36 x 42.0
     - rule-list pointer, then each following word
   * - Payload buffer
     - ``fakeregfile_64x64``
     - 1
     - 8.36 x 28.0
     - word from the free list, 1R1W

The word formats are those of *Cluster interface*, section *Table formats*.
Every macro has all its pins on M4 along its west edge.
The kit's Verilog model of the register file has the wrong ports, so the project keeps its own model of it.

The payload buffer is a pool.
Each buffered beat takes one free word, a context holds at most four, and the word returns to the free list when the engine has walked its last byte.
With 16 contexts the 64 words are exactly four a context, and above 16 contexts the pool is shared.
A word is never read in the cycle in which it is written, because it is written only after its previous contents have been walked and its credit has gone back to the top.

Walk pipeline
-------------

A context holds the flow tag, the current state, the byte offset, the list of its buffered words and the byte count of its last beat.
The next state depends on the current one through two dependent SRAM reads, a four-bank mux and a 32-bit popcount, and that recurrence takes exactly five cycles.
A context is therefore visited at most once in five cycles, and five contexts that hold data keep the engine busy in every cycle.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Stage
     - Work
     - Path that sets the stage
   * - P
     - pick a context by round robin, read its payload word, advance its word pointer, offset and byte count
     - arbiter to register-file address
   * - S0
     - state to node bank and address, payload byte to class-map address
     - context mux to SRAM setup
   * - S1
     - node read and four-bank mux, class-map read and class select
     - SRAM clock-to-output and mux
   * - S2
     - hit is bitmap bit ``class``, rank is the popcount of the bitmap below ``class``, index is base plus rank
     - popcount and 11-bit add to SRAM setup
   * - S3
     - transition read and two-bank mux
     - SRAM clock-to-output
   * - S4
     - select the entry, take the entry on a hit or the default otherwise, write the context's state
     - mux to context register

P may pick a context that is in S4, because S4 writes the new state at the end of that cycle and S0 reads it in the next.
Everything else that P reads for the context (word pointer, offset, byte count) is updated in P itself, so a pick in the S4 cycle never sees a stale value.
No stage carries more than one SRAM access in series, the popcount has S2 to itself, and the class lookup runs beside the node read because it depends on the byte alone.

Matches and the final read
~~~~~~~~~~~~~~~~~~~~~~~~~~

The node word read in S1 belongs to the state that the previous byte entered.
When its match flag is set, S1 puts the flow tag, the previous byte's offset and the rule-list pointer into the match queue.
The first byte of a flow pushes nothing, because a root is never a match state.

This leaves the state entered by a flow's last byte unread.
S4 learns from the target's match bit (in the transition entry, or in the node word for the default) whether that state is a match state.
A flow whose last state is not a match state ends at its last byte.
A flow that ends in a match state needs one more node read, the final read, and it is done without a byte slot:

* Contexts that need a final read wait for a single final-read slot, which holds one read at a time.
* The final read goes into S0 beside the byte visit whenever its state lies in another node bank, or when S0 holds no byte visit. It then reads the free bank in S1 and pushes its entry like a byte visit.
* A final read that has waited 16 cycles makes P skip one byte issue, so that it can go alone.

The table compiler spreads states over the four node banks so that a final read rarely waits.
With states spread evenly, a waiting read finds another bank in each cycle with a probability of 3/4, so a wait of 16 cycles has a probability of about 2 in 10^10.
Note that every skip costs the engine one byte slot, which the workload's walk rate shows.

Match queue
~~~~~~~~~~~

The match queue has eight entries.
Each visit that may push an entry (a byte visit, or a final read) reserves one when it is issued, and gives the reservation back in S1, where it either pushes or not.
P issues a byte visit only while the free entries exceed the reserved ones, and a final read takes its reservation by the same rule before it launches.
A push therefore always finds room, also while ``cand_ready`` holds the rule walker.
Byte visits in S0 and S1 hold at most two reservations, and the final-read slot and a final read in flight at most two more, so P never stops while fewer than four entries wait for the rule walker.

The rule walker takes the queue's head, reads the rule-ID list from its pointer up to and including the entry with the last-entry flag, and writes one candidate record for each entry into the candidate FIFO.
The engine sends the FIFO's entries on its record bus while it holds a credit from the collector.

Records and releases
~~~~~~~~~~~~~~~~~~~~

A context's release travels on the engine's record bus, in order, behind the context's records.
The engine writes the release into the candidate FIFO once the context's last visit (its last byte visit, or its final read) has passed and no entry of that context remains in the match queue or the rule walker.
The collector keeps the order of each engine's entries.
When a release reaches the head of an engine's input buffer, the collector holds it until every earlier record of that engine has left the ``cand_`` port.
Only then are the context, its credits and its tag freed, so a tag is never reused while a record of its old flow is still inside the cluster.

Payload credits
~~~~~~~~~~~~~~~

The dispatcher keeps four credits for every context of every engine and one free-word count for every engine, 64 at reset.
A payload command needs a credit of its context and a free word of its engine, and takes one of each.
Both come back together on the engine's ``rel_`` signals when the engine has walked the beat's last byte.
With 16 contexts the free-word count never runs out before a context's credits do, and with more it keeps the pool from being overdrawn.

Data flow at the top
--------------------

A header is accepted only when a context of a running engine can be reserved for it.
In the cycle after the handshake, when the header unit passes the header on, the dispatcher reserves a context for it on the running engine with the fewest busy or reserved contexts (the lowest number on a tie).
The engine's reserve count holds the reservation from the next edge.
The engines considered are those whose ``RUN_EN`` bit the dispatcher saw set in the cycle before the handshake, when it decided ``hdr_ready`` from the same engines.
The header then waits in the four-entry header queue until the flow is entered in the flow table, which happens after the headers ahead of it and once its tag is free.
Entry takes three cycles (the probe of the flow table's tags, a cycle for the live flag, and the commit), so at most one header is entered every third cycle.
The commit picks the engine's lowest free context and moves the reservation into the busy count.
From the reservation until the flow's release, the engine's ``STATUS`` idle bit stays low and a table command to it is refused.
Neither the commit nor the assign nor the walk reads ``RUN_EN``, so an accepted flow runs to its release on its engine whatever ``RUN_EN`` becomes.

The dispatcher sees ``RUN_EN`` one cycle after the APB block's register.
The count of free contexts behind ``hdr_ready`` is two cycles older than the engines that the reservation reads, and it still counts an engine that has just stopped.
``hdr_ready`` is therefore low in the two cycles after the first cycle in which the dispatcher sees a ``RUN_EN`` bit cleared.

The header unit gives the port group (the first matching range entry, else ``DEFAULT_GROUP``), and the group's root state goes to the engine in an assign command on the ``asg_`` fields.
Because the assign has its own fields beside the command bus, a new flow takes no payload cycle.
The engine holds the context's first visit until both its root state and its first beat have arrived.

A payload beat is looked up in the flow table by its tag and forwarded as a payload command when its context has a credit and its engine a free word.
The first beat may arrive in the cycle after its header's handshake.
A beat whose header has not yet been entered in the flow table waits at the head of the input queue until it is.
A beat whose tag is neither live nor held by a waiting header is accepted, discarded and counted.
A tag stays live from its header's handshake until the collector frees its context, and a header whose tag is still live waits, with every header behind it.

The dispatcher drives one command bus shared by all eight engines, with a select for each.
It carries payload, table-write and table-read commands, at most one in a cycle, which matches the one beat that can enter in a cycle.
Each engine returns credits on ``rel_`` and sends records, readback words and releases on its own ``cand_`` bus.
The collector picks among the engines by round robin, sends candidate records south and readback words to the APB block.

Software loads the tables through APB while the engines are stopped and idle.
The APB slave passes every access to the ``clk`` domain in a request and acknowledge handshake, with its address and data held stable until it completes.
An engine is stopped by clearing its ``RUN_EN`` bit, after which it receives no new flows and its current flows run to their release.

The rated 8 bytes per cycle (67.8 Gb/s at 1.06 GHz) needs the input to keep at least five flows holding data on every engine, with the beats of different flows interleaved and no flow more than four beats ahead of its walk.
A flow that runs further ahead waits for a credit and stops the payload stream for every engine.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func``
     - ``shift``
   * - ``clk``
     - ``clk``
     - 943 ps
     - 10 ns
   * - ``pclk``
     - ``pclk``
     - 5 ns, asynchronous to ``clk``
     - 10 ns

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
   * - ``func``
     - 0
     - 0
   * - ``shift``
     - 1
     - 1

The SDC names the clocks ``clk`` and ``pclk``.
Clock uncertainty is 28 ps for setup and 5 ps for hold in revision A0 (10 ps in B0), and early and late derates are 5%.
The only paths between the domains are the reset synchronizers and the APB handshake, which are bounded with a maximum delay of one ``clk`` period.

Reset scheme
~~~~~~~~~~~~

Each reset port clears a two-stage synchronizer in its own domain asynchronously, and is released through it.
The assertion then takes effect at a clock edge, never in the middle of a cycle:

* At the first ``clk`` edge after ``rst_n`` falls, the ready registers (``hdr_ready``, ``pay_ready``) clear and a reset stage registers the reset.
* The top's logic takes its synchronous reset from that stage, so it enters reset at least one cycle after the readies have fallen, and no port can complete a transfer into logic that is already in reset.
* The engines' ``rst_n`` is the stage's output registered once more at the engine boundary, so an engine enters reset, and leaves it, one cycle after the top.
* ``apb_pready`` and the APB side's logic follow the same rule on ``pclk`` after ``presetn`` falls.

Note that ``rst_n`` can fall inside the setup window of that first edge, and the ready registers and the stage may then see it one edge apart.
Build the stage from two flops, and take the logic's reset from the second, so that the readies still fall at least one cycle before the logic enters reset.
The second flop is a set of equal registers, all loaded from the first in the same cycle, so every unit enters and leaves reset on the same edge.
Each unit has its own copies, because a single reset net would cross the whole spine and reach hundreds of flops through a long chain of buffers.
The header unit, the dispatcher and the engines' boundary registers have one copy each, the collector one for each column of engines and one for its output entries, and the APB block one for its registers and one for its performance counters.
Mark the copies to be kept, or synthesis merges them back into one register.
All other flops reset synchronously, because no ASAP7 scan flop has an asynchronous reset.

Each domain learns of the other's reset by passing the other domain's reset synchronizer output through a two-stage synchronizer of its own.
The held address, write data and read data of the handshake are not reset, so a read that the core had acknowledged before its reset still returns the right data.

.. list-table:: What each reset does
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - ``clk`` domain
     - ``pclk`` domain
   * - ``rst_n`` alone
     - Every flow, context, queue, record, counter and register is cleared, ``RUN_EN`` returns to 0 and ``hdr_ready`` and ``pay_ready`` stay low. Table contents are kept.
     - An access that the core had not acknowledged completes with ``apb_pslverr``, as does every access until the APB side has seen the core reset end.
   * - ``presetn`` alone
     - Registers and traffic are untouched. A write whose request had reached the core is carried out once.
     - The access in progress ends without completing, and ``apb_pready`` stays low.
   * - Both
     - As for ``rst_n`` alone.
     - As for ``presetn`` alone, then accesses fail until the APB side has seen the core reset end.

Both clocks must run while either reset is low.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

A reset must stay low until every flop of its own domain has been reset, the other domain has seen it, and both sides of the handshake have returned to idle.
Each of these is a chain of steps in one clock or the other.
The worst-case counts below allow one extra cycle wherever a synchronizer or stage samples an edge that can arrive at any time.

.. list-table::
   :header-rows: 1
   :widths: 64 10 10 16

   * - Chain
     - ``pclk``
     - ``clk``
     - a/8 + b/16
   * - ``rst_n`` reaches every ``clk`` flop: reset stage (3), then the top's logic and the engine boundary register (1), then the engine's logic (1)
     - 0
     - 5
     - 0.31
   * - The APB side sees the core reset through its synchronizer (3) and returns its request to idle (1), and the idle request passes the ``clk`` synchronizer (3) before the core leaves reset
     - 4
     - 3
     - 0.69
   * - ``presetn`` reaches every ``pclk`` flop: reset stage (3), then the logic (1)
     - 4
     - 0
     - 0.50
   * - The core sees the APB reset through its synchronizer (3), finishes a write that it had received and drops its acknowledge (1), and the idle acknowledge passes the ``pclk`` synchronizer (3) before the APB side leaves reset
     - 3
     - 4
     - 0.63

The ratio of the two clocks is free, so *Cluster interface* gives each reset two minimum lengths, 8 ``pclk`` cycles and 16 ``clk`` cycles, and the reset must meet both.
A reset of length T that meets both covers any chain of a ``pclk`` and b ``clk`` cycles with a/8 + b/16 of at most 1, because a ``pclk`` cycles then take at most a/8 of T and b ``clk`` cycles at most b/16 of T.
The worst chain above reaches 0.69, and no credit is taken for the cycles that the release itself takes.
At the functional clocks the ``pclk`` figure binds, at 40 ns, and in shift mode the ``clk`` figure binds, at 160 ns.
The testbench holds each reset for exactly the binding length.

Scan
~~~~

Full scan covers every flop except the synchronizers.
Chains 0 to 7 run on ``clk``, and chain ``e`` passes through engine ``e`` and the top's ``clk`` flops placed nearest it.
Chain 8 runs on ``pclk`` through the APB side.
The 1,056 pass-through flops are on the chains too, so the bus carries scan data in shift mode.
No chain starts or ends on a synchronizer.
``test_mode`` bypasses the reset synchronizers and stages, so ``rst_n`` and ``presetn`` reach the flops directly.
Every clock gate is an ``ICGx*`` cell inside ``pf_clock_gate``, with its test enable on ``scan_en``.

Floorplan
---------

Engine
~~~~~~

Three node and transition macros stand in a column on the engine's west edge, mirrored so that their pins face east, and three stand in a column on its east edge with their pins facing west.
Node banks 0 and 1 and transition bank 0 are in the west column, and the other three in the east column.
The walk logic lies between the columns.
The payload buffer, class map and rule-ID list sit at the south end, next to the ports.
Macros block M1 to M4 and the engine routes up to M5, so no horizontal wire crosses a column.

The height follows from the macros.
A column is 3 x 42.0 = 126.0 um tall, and the rule-ID list below it adds 42.0 um, which makes 168 um and leaves 7 um for halos and the row of boundary registers.
The area follows from a starting utilization of 53%, counted as cells, taps and macros over the core:

.. code-block:: text

   A_core = (A_cells + A_taps + A_macros) / 0.53
   width  = A_core / 175 um

   A_macros = 6 x 16.72 x 42.0 + 8.36 x 42.0 + 8.36 x 28.0 + 5.51 x 11.2
            = 4,213.4 + 351.1 + 234.1 + 61.7 = 4,860 um²

The planned outline is 85 um by 175 um (85.05 by 174.96 on the site and row grid), which is 14,875 um² and leaves 0.53 x 14,875 - 4,860 = 3,024 um² for cells and taps.
That is 0.137 um² a cell at 22,000 cells.
These figures are planned.
The first synthesis gives the cell area, and the width is then recomputed with the formula above.
At 24 contexts the cells take 2,631 um² and the taps 49.5 um², so the core needs (2,631 + 49.5 + 4,860) / 0.53 = 14,228 um², or 82.34 um at its height of 172.80 um.
On the site grid that is a core of 82.19 by 172.80 um (53.1%) and a die of 82.62 by 174.96 um, which is the engine's outline at RTL freeze.
Between the columns, 85 - 2 x 16.72 = 51.6 um remain for the walk logic.

The engine's 204 pins all lie on its south edge, the one that faces the spine, within about 40 um of its centre and with ``clk`` in the middle.
Every engine input and output is registered right at the edge.

Top
~~~

The north row is placed R0 and the south row MX, so every engine's ports face the spine.
The channels between engines are 12 um wide.

.. code-block:: text

   width  = 4 x 82.62 + 3 x 12 + 0.2 + 2 x 7     = 380.7 um
   height = 2 x 174.96 + 60 + 0.6 + 2 x 5        = 420.5 um

The engine's outline is the routed engine's (82.62 by 174.96 um), and the top's outline at RTL freeze is 380.68 by 420.52 um.
The margins (7 um east and west, 5 um north and south) hold the edge rows and the pin access.
The core is made 0.2 um wider and 0.6 um taller than the engine array, because the floorplan snaps it to whole sites and rows, and the engines then sit flush with its edges.
The spine runs from y = 180.1 um to y = 240.3 um, and the centre channel between engines 1 and 2 spans x = 184.3 um to 196.3 um.
The APB block sits at the spine's west end, and the header unit, dispatcher and collector at its centre, below the north centre channel.
The top routes to M7.

.. list-table:: Top ports by edge
   :header-rows: 1
   :widths: 22 42 12 24

   * - Edge
     - Ports
     - Pins
     - Place
   * - North
     - ``clk``, ``rst_n``, ``hdr_*``, ``pay_*``
     - 130
     - centre channel, M5 and M7
   * - South
     - ``cand_*``
     - 50
     - centre channel, M5 and M7
   * - West
     - ``ps_in``, ``pclk``, ``presetn``, ``apb_*``, test and scan
     - 631
     - spine, M4 and M6
   * - East
     - ``ps_out``
     - 528
     - spine, M4 and M6

The 12 um channel holds 250 tracks on M5 and 187 on M7, enough for its 130 pins.
The 60 um spine holds 1,250 tracks on M4 and 937 on M6, enough for the 631 pins of the west edge.

Spine height
~~~~~~~~~~~~

The spine's height is set by its horizontal tracks.
Its busiest cut lies just west of the centre units, where everything that the centre units exchange with engines 0, 1, 4 and 5 and with the APB block passes beside the pass-through bus.
The counts of the engine's own nets follow *Engine boundary*.

.. list-table:: Nets across the busiest cut
   :header-rows: 1
   :widths: 70 30

   * - Nets
     - Count
   * - Pass-through bus
     - 528
   * - Command bus (``cmd_kind`` to ``cmd_data``)
     - 86
   * - Assign fields, ``rst_n``, ``test_mode``, ``scan_en``
     - 34
   * - Own nets of engines 0, 1, 4 and 5 (selects, ``run_en``, ``cand_credit``, scan, status, ``rel_`` and 67 of ``cand_``), 83 each
     - 332
   * - APB block to the centre units (estimate)
     - 150
   * - Total
     - about 1,130

Only layers that allow horizontal routing count toward the channel's density bound (*Efficient Multi-Layer Channel Routing*, section *Selecting Group Types*).
Below the power layers these are M2, M4 and M6, and in the spine M2 is taken up by the cells' rails and pin access, so the bus has M4 and M6:

.. code-block:: text

   M4 pitch 0.048 um   20.8 tracks/um
   M6 pitch 0.064 um   15.6 tracks/um
   together            36.5 tracks/um, 25.5 usable at 70%
   1,130 nets / 25.5   = 44 um

The centre units' own wiring and the supply via stacks land on the same layers, so the spine was planned at 55 um.
A global route of the placed centre units with the bus held 55 um once the pass-through columns stood outside the centre fence.
The whole top, with its clock tree, hold buffers and the fanout trees that setup repair needs, did not: its centre units placed at 71% to 80% density, with about 21,000 buffers in the spine, and global routing kept 1,140 congested edges, every one of them horizontal.
The spine is therefore 60 um, which gives its cut 9% more horizontal tracks, and the units' fences are sized at 45% of their synthesized area, which places them near 60% once the buffers are in.

The supply via stacks take a fixed share of those tracks.
Every crossing of an M5 strap with an M8 strap carries a stack whose M6 pad is 0.52 um tall, and along an M5 strap column these pads cover 24.7% of the height of the horizontal M6 tracks, at the same heights in every column, so a long M6 run keeps off a quarter of them (the M2-to-M5 stacks' M4 pads cover 35.5% of M4 in the same way).
The global router does not see the pads, which are 54 nm wide, and until the eighth pass it filled up to 93% of the raw M6 tracks at the header unit's corner below the west channel's mouth, where all of that pass's router markers lay.
From the ninth pass the global route stage keeps 25% of M6 from the router over the spine (``flow/cluster/spine_tracks.tcl``), and detailed routing converged with no marker (*Ninth pass of the top*).

Pass-through bus
~~~~~~~~~~~~~~~~

The 528-bit bus crosses in two register stages, of the three allowed.
Each stage is a narrow column of flops outside the centre fence, the first between the APB block and the fence (x = 31 um) and the second between the fence and the east edge (x = 358 um), and each bit keeps the row of its pins so that the bus runs straight.
Columns inside the fence, at one third and two thirds of the width, took the tracks that the centre units route on, and global routing overflowed there.
The middle segment is then about 330 um long, and the edge segments about 25 um each.
The two edge segments have 943 - 330 - 28 = 585 ps inside the cluster, and the middle one a whole period less uncertainty.
Two stages give the latency of two cycles that *Cluster interface* states, and keep the 1,056 flops out of the crowded centre.

Routed in the spine, though, the middle segment crossed every cut of it: in the sixth pass of the top its 528 bits (each a chain of repair buffers) were 528 of the 2,933 nets that the global route carried across the head fence's east edge, where the detailed router left its markers.
The engines' abstracts block M1 to M5 only, so from the seventh pass on the middle segment runs over the engines on M6: each bit has a repeater (BUFx12f) in each of the three channels between the engine columns, at one height, the spine's south half over the south engines and its north half over the north engines, spread over the engine rows' whole height (``flow/cluster/passthru.tcl``).
The global router's routing cells over the engines (570 nm) hold 9 M6 tracks, but it counts the power mesh's straps as usage, and read from its own grid no cell there has more than 4 free, which is why the bits are spread: packed one row a bit next to the spine, a route of the bus alone on the placed top sent two thirds of the channel-to-channel hops back through the spine, and spread a quarter.
Each channel-to-channel hop is 95 um of M6; in the seventh pass the segments from the first stage up to the first channel and from the last channel down to the second stage were buffered by repair like any other net.

The seventh pass's routed database showed where that fell short (``top9``, read hop by hop): a quarter of the hops were not straight M6.
The 19 bits nearest each die edge ran on M2 and M4 along the 1.06 um strip that the engine's obstruction leaves free at its outer edge (94 um of M2 each, up to 209 ps of slew at the next repeater), the bits within about 10 um of the spine ran along the halo strip beside it, and others jogged up to 36 um along a channel to find a track; the end segments, up to 250 um long, took up to seven repair buffers each in the spine and at the channels' mouths, and the first stage's inverter stood up to 60 um from its flop.
From the eighth pass (``top10``):

* the hops start on channel rows whose middle lies at least 0.2 um from the M6 straps over the engines, 12 um or more from the spine's rows and 3 um or more from the core's edge (164 such rows on each side for 264 bits up to the ninth pass; from the tenth, 261 and 259, since the supply stacks' short M6 pads in the channels no longer count as straps), and from the tenth pass each routing cell takes at most three bits and no more than its M6 tracks 0.3 um clear of a strap less three, so that no cell has more hops than the global router has free tracks (316 and 318 such slots);
* the global route stage takes M2 and M4 away over the engines; over the engines' boxes alone (eighth pass) this left the edge strip open, since it lies in the routing cells that straddle the core's edge, and 71 hops still took it, so from the ninth pass the adjustment runs out to the die's edge (``flow/cluster/engine_lanes.tcl``), and from the tenth obstructions also close M2 and M4 along the engines' outer edges, where the grid's last row at the north edge kept them;
* each end segment gets repeaters in its channel so that no piece is longer than 100 um (1,448 repeaters in all), and every net between two repeaters is held;
* the first stage's inverter stands FIRM beside its flop, as an INVx6.

The bus then has no net that repair may buffer but the inverter's and the last one into the second stage.
On the eighth pass the bus's setup passed and its end segments took no repair buffers; its electrical misses (50 repeater inputs over 160 ps) all come from the hops on the edge strip (``runs/cluster/route_top8.rst``).
On the ninth pass no hop took the edge strip, but 54 hops (15 in the eighth pass) ran down their channel on M3 and crossed on M2 in the 2 um halo strips between the engines and the spine's rows, and 129 repeater inputs were over 160 ps (``runs/cluster/route_top9.rst``).
The cause was the hops' own overflow: up to five bits shared a routing cell with four free tracks, and the global router's extra rounds moved hops off their rows.
On the tenth pass, with the slots, the hops' first global route has no overflow, and 23 hops still reach the halo strips, moved there by the extra rounds against the spine's overflow over the two middle engine columns (``runs/cluster/route_top10.rst``).
From the eleventh pass the global route stage releases a held net to its slew repair when its slew on the stage's parasitics is over the repair's target and the repair can put its buffers on rows, which takes in the end segments but not the hops across an engine, whose middle lies up to 41 um from any row (``flow/cluster/passthru_release.tcl``).
Read from the global router's grid after its route, the rows of the hops that had gone into the halo strips have free M6 tracks all along (9 tracks, 6 used, in every routing cell over the engine): the detours are what the extra rounds left behind, not a lack of tracks, but an incremental route of those nets kept their routes as they were (``runs/cluster/route_top11.rst``).

Timing budgets
--------------

.. list-table:: Budgets inside the cluster, setup at 943 ps
   :header-rows: 1
   :widths: 34 22 22 22

   * - Interface
     - Outside
     - Uncertainty
     - Inside
   * - Header and payload, north
     - 425 ps
     - 28 ps
     - 490 ps
   * - Candidates, south
     - 380 ps
     - 28 ps
     - 535 ps
   * - Pass-through, west and east
     - 330 ps
     - 28 ps
     - 585 ps
   * - APB, west (5 ns)
     - 2,000 ps
     - 28 ps
     - 2,972 ps
   * - Engine boundary, engine side
     - 519 ps
     - 28 ps
     - 396 ps

At the engine boundary the top keeps 55% of the period (519 ps) on each side, because its paths cross the spine, while the engine's paths end at a register next to its pin.
The uncertainty is charged once, in the engine's share, so the top side has the whole 519 ps.
Port budgets at both levels count from the mean clock arrival at the port registers (``at_mean_arrival`` in the SDC), so a level's insertion delay is not charged to its ports.
The clock trees must then keep the port registers near the mean, which sign-off checks at 5% of the period (47 ps).

Two cases show why the budgets hold.
For ``cand_data``, the collector's output register drives about 200 um of buffered wire down the south centre channel, about 230 ps with its clock-to-output, against 535 ps.
If the top's insertion of about 490 ps were charged to the port, the path would need 720 ps and miss by 185 ps.
Counted from the mean arrival, a register at the edge of the allowed 47 ps leaves 535 - 230 - 47 = 258 ps.
``hdr_ready`` goes the other way, about 180 um up the north centre channel, and keeps 490 - 230 - 47 = 213 ps where it would otherwise miss by 230 ps.

At the engine boundary the same convention holds on both sides.
The engine's SDC counts its 519 ps from the mean arrival at its own port registers, so the engine keeps 396 ps for a clock-to-output and a few um of wire.
At the top, the engine's timing view carries the engine's insertion in its arcs, and the top's registers on those paths are clocked later by the same amount, because the top's tree is balanced to it.
The insertion therefore cancels once at each level and is never paid twice.
The top side's longest wire runs from the dispatcher at the centre to engine 0's pins, about 150 um, well inside 519 ps.
Flat timing across both levels is checked by the project's own script, since sign-off times the top against the engine's view.

Clock tree
----------

The ``clk`` pin is at the middle of the north centre channel.
Its trunk runs down the channel to the spine and branches along it to the engines' clock pins and the top's own flops.
A north engine and the south engine below it face each other at the same x, so the engine pins form four points (x = 49.5, 146.5, 243.5 and 340.5 um).
Branches of 97 um east and west of the centre, each splitting into two of 48.5 um, reach all four points over the same length.

The top's tree is built after the engine is routed, and is balanced against the engine's insertion delay as its timing view gives it, one corner at a time.
The skew between any two flops of the cluster, engines included, must stay within 100 ps.
Each engine's clock pin hangs on the tree net whose arrival is nearest the goal within reach (``flow/cluster/engine_taps.tcl``); from the tenth pass the global route stage adds one buffer ahead of each engine pin that arrives more than 20 ps before the latest engine's (``flow/cluster/engine_trim.tcl``), since in the ninth pass the engines' registers started 59 ps apart once routed and the skew through the hierarchy was 104.1 ps.
Once routed, the engines' pins still spread more than the clock tree stage estimates (50 ps in the tenth pass against 26.5 ps), so from the eleventh pass the A0 threshold-voltage ECO estimates the skew through the hierarchy from the routed database and, while it is over 95 ps, gives the late engine's own clock buffers their SLVT twins or the early register's leaf buffer a slower flavour (``flow/cluster/eco_vt.tcl``); on the tenth pass's database two swaps took the estimate from 102.8 to 86.1 ps.
A gated clock whose few registers lie far apart gets its leaf split in two at global route (``flow/cluster/clock_leaves.tcl``); a far group of four or more registers more than 40 um away gets its own buffer at its middle, fed by a repeater beside the first buffer, since a leaf's slew at the end of a long wire is the wire's (the tenth pass's far group of eight registers at 68 um reached 69.4 ps at TT, the eleventh pass's worst clock pin 36.6 ps).
``pclk`` serves only the APB side at the spine's west end and has a small tree of its own.

Power
-----

Flip-chip bumps feed the cluster, each rail's bumps 50 um apart and the two rails offset by 25 um.
The sign-off drop analysis takes the bumps as source points on the M9 straps.
The top carries its mesh on M8 and M9.

The engine has M1 and M2 rails and M5 straps over the whole block, which also reach the macros' M4 supply stripes.
Its supply pins are on M5, and the top's grid drops onto them at least every 20 um.

The static drop limit of 2% per rail is shared between the levels, because their drops add.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - At 0.70 V
   * - Top
     - 1.7%
     - 11.9 mV
   * - Engine, from its own pins
     - 0.3%
     - 2.1 mV

The first division gave the top 1.5% and the engine 0.5%.
The shares were divided again at RTL freeze from the routed engine's measured drop of 0.24% (below), which leaves the engine a margin of 0.06% and gives the rest to the top, whose grid carries the larger drop.

The SRAMs are assumed to take 2.0 mW per 256x64, 1.2 mW per 256x32, 0.9 mW per 64x64 and 0.5 mW per 64x21, which is 14.6 mW an engine and 116.8 mW for the cluster.
Sign-off adds these figures to the SRAMs' own Liberty power, so on the workload an engine's SRAMs take 44.3 mW, and the payload buffer alone 6.7 mW.

The engine's share is spent below M5, because the top feeds every M5 pin and the engine's analysis takes each pin as an ideal source along its length.
Most of it lies in the SRAMs' supply connection.
The analysis places each SRAM's current at the middle of each of its M4 supply stripes, and that current reaches the straps along the stripe (5.1 ohm/um at 0.096 um wide) and through the M4 to M5 vias (11.8 ohm a cut).
The payload buffer is the worst case, with 0.53 mA on each of its 18 stripes.
Straps 0.12 um wide and 5.4 um apart left its middle 2.0 and 3.4 um from the nearest straps, with two cuts in each via, which gives 0.53 mA x 9.5 ohm = 5.1 mV.
The straps are therefore 0.312 um wide, so that each via has five cuts (2.4 ohm), and 2.7 um apart, with an offset of 1.5 um that places a pair over the payload buffer's middle.
A stripe of the payload buffer then drops about 1.7 mV, one of the class map 1.5 mV and one of the node and transition banks 0.6 mV.

Between the SRAMs, the largest load is a clock buffer of about 46 uA.
The via stacks from the straps down to the rails keep three cuts at each level (15.4 ohm), about as narrow as under the old 0.12 um straps, because full-width stacks every 0.54 um would block a fifth of the M3 tracks.
Midway between two straps the buffer is fed over 1.35 um of M1 and M2 rail (28 ohm/um for the pair) and a stack from each side, which gives 1.2 mV.
A row that ends at an SRAM's pin edge is fed from one side only, and the offset keeps every such end within 1.2 um of a strap, so a clock buffer there sees at most 2.2 mV.
The estimate for the worst case is thus about 2.2 mV (0.31%).
The routed engine measured 1.70 mV (0.24%) on VDD at the payload buffer and 1.60 mV (0.23%) on VSS at a clock buffer between the SRAMs, against its share of 2.1 mV.
The remaining 0.4 mV must cover the SRAM power, which rests on typical-only models.
The straps take 26% of M5.
The engine's share holds only if the top's feeds also close over the SRAM columns.
The platform gives M8 and M9 no resistance, so set their resistance from the kit's extraction rules before you run the flow's own drop analysis.

Revision B0
-----------

B0 tightens the hold uncertainty to 10 ps and the data-net transition limit to 110 ps.
It is an ECO on the routed A0 engine and top, which stays equivalent to the frozen netlist.
Clock tree, macros, pins and outlines stay as they are, and at most 3% of each level's instances may be added or changed (about 660 in the engine and 510 in the top at the planned sizes).
One engine change serves all eight placements.

The instance limit binds first, so A0 is built for B0 from the start.
A0 repairs data nets to 110 ps and hold to a 10 ps margin at the fast corner, while its own limits stay at 160 ps and 5 ps.
At the top this is done in the global route stage from the ninth pass on, with 15 ps of hold margin on that stage's parasitics (20 ps from the tenth, since the ninth pass's B0 was 1.3 ps short); up to the eighth pass the stage repaired to 144 ps and 10 ps, and B0 was left with 279 pins over 110 ps and hold 3.5 ps short.
Before A0 is signed off, a script counts at each level the instances that B0 would still touch (nets over 110 ps and hold endpoints short of the 10 ps margin), and fails above 3%.
A0 also keeps placement room beside the spine's short flop-to-flop paths for the hold buffers that remain.
