Cluster interface
=================

The prefilter cluster ``pf_cluster`` takes flow headers and reassembled payload on its north edge, walks every payload byte through a multi-string DFA in one of eight engines, and sends a candidate record south for every rule that matches.
Software loads the DFA tables and the header rules through APB.
A 528-bit bus for the neighbouring packet store passes through unchanged.
This page gives everything that you can see at the ports and in the registers, with enough detail to verify the cluster from it.

All signals are active high unless the name ends in ``_n`` or is ``presetn``.
Every transfer on a valid/ready interface happens at a rising edge of ``clk`` at which both valid and ready are high.
A source must hold valid and its data stable until the transfer, and valid never waits for ready.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 20 8 10 62

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     - 
     - Core clock, 943 ps
   * - ``rst_n``
     - in
     - async
     - Core reset, active low
   * - ``pclk``
     - in
     - 
     - APB clock, 5 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - async
     - APB reset, active low
   * - ``hdr_valid``, ``hdr_ready``
     - in, out
     - clk
     - Header handshake
   * - ``hdr_flow[15:0]``
     - in
     - clk
     - Flow tag
   * - ``hdr_proto[7:0]``
     - in
     - clk
     - IP protocol number
   * - ``hdr_dport[15:0]``
     - in
     - clk
     - Destination port
   * - ``pay_valid``, ``pay_ready``
     - in, out
     - clk
     - Payload beat handshake
   * - ``pay_data[63:0]``
     - in
     - clk
     - Eight payload bytes, the first in ``pay_data[7:0]``
   * - ``pay_flow[15:0]``
     - in
     - clk
     - Flow tag of the beat
   * - ``pay_last``
     - in
     - clk
     - Last beat of the flow
   * - ``pay_bytes[2:0]``
     - in
     - clk
     - Valid bytes in a last beat, 1 to 7, or 0 for eight
   * - ``cand_valid``, ``cand_ready``
     - out, in
     - clk
     - Candidate record handshake
   * - ``cand_data[47:0]``
     - out
     - clk
     - Candidate record
   * - ``ps_in[527:0]``
     - in
     - clk
     - Packet store write bus, west edge
   * - ``ps_out[527:0]``
     - out
     - clk
     - The same bus two ``clk`` cycles later, east edge
   * - ``apb_paddr[11:0]``
     - in
     - pclk
     - Byte address; bits 1:0 are ignored
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - pclk
     - APB control
   * - ``apb_pwdata[31:0]``
     - in
     - pclk
     - Write data
   * - ``apb_prdata[31:0]``
     - out
     - pclk
     - Read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - pclk
     - Access completion and error
   * - ``test_mode``
     - in
     - static
     - Low in functional operation, high in scan
   * - ``scan_en``
     - in
     - static
     - Scan shift enable
   * - ``scan_in[8:0]``, ``scan_out[8:0]``
     - in, out
     - clk, pclk
     - Scan chains, 0 to 7 on ``clk`` and 8 on ``pclk``

``hdr_ready``, ``pay_ready``, ``cand_valid``, ``cand_data``, ``ps_out``, ``apb_prdata``, ``apb_pready`` and ``apb_pslverr`` come straight from registers.

Flows
-----

A flow is announced by one header and carried by one or more payload beats, of which the last has ``pay_last`` high.
Every flow has at least one byte.
A header may reuse a tag only after the last beat of every earlier flow with that tag.
Any other order is forbidden input.

Headers
~~~~~~~

A header is accepted only when a flow context can be reserved for it on a running engine, and ``hdr_ready`` says so.
``hdr_ready`` is low while every context of every running engine is busy or reserved, while every engine is stopped, and while the core logic is in reset.

Up to four accepted headers wait inside the cluster to be entered in the flow table, and at most one is entered every third cycle.
While contexts are free and no header waits for its tag, four headers go in on consecutive cycles after nine cycles without a header, and the fifth goes in four cycles after the fourth at the earliest.
While headers keep coming, one goes in every third cycle.
In any ``W`` consecutive cycles, with ``W`` of 5 or more, at most 4 + floor((``W`` - 5) / 3) headers go in.

The header unit compares ``hdr_proto`` and ``hdr_dport`` with the 24 range entries (``RANGE_n``).
The first enabled entry, in order of ``n``, whose protocol equals ``hdr_proto`` and whose range holds ``hdr_dport`` (low and high ports included) gives the flow its port group.
A header that matches no entry takes the group in ``DEFAULT_GROUP``.
The root state of the group, from ``ROOT_g``, is where the flow's walk starts.

In the cycle after the handshake, the dispatcher reserves a context for the header on the running engine with the fewest busy or reserved contexts (the lowest engine number on a tie).
The engines considered are those whose ``RUN_EN`` bit was set, as the dispatcher sees it, in the cycle before the handshake (see "Registers").
The context number, the engine's lowest free context, is picked later, when the flow is entered in the flow table.
The flow is entered after the headers ahead of it, once its tag is free.
The engine counts the context as busy from the reservation until the cluster frees it, after the flow's last record has left on ``cand_``.
The flow is entered, assigned and walked on that engine whatever ``RUN_EN`` becomes after its acceptance.

A flow tag is live from its header's acceptance until its context is released.
A header whose tag is still live waits inside the cluster until the old flow is released, so two flows with one tag never exist together.
Up to three more headers can go in behind it before ``hdr_ready`` falls, and they wait too.

Payload
~~~~~~~

A beat belongs to the live flow with its tag.
A beat whose tag matches a waiting header belongs to the latest such header accepted before it.
The first beat may follow its header's acceptance in the next cycle, and every beat of a flow must come after its header.
Beats of different flows may interleave freely, and the beats of one flow keep their order.
The first byte of a beat is ``pay_data[7:0]``.
Only the last beat of a flow may carry fewer than eight bytes, and ``pay_bytes`` is read only on the last beat.

Each context buffers at most four beats that its engine has not yet walked, and an engine buffers at most 64 beats in all.
A beat whose flow has no free buffer waits, and so does every beat behind it, with ``pay_ready`` low, until its engine has walked a whole beat and freed a buffer for it.
A beat whose tag matches a header that is waiting for its tag to be released also waits, since it belongs to the new flow.
Such a beat, and a beat without a free buffer, can already have been accepted at the port and wait in the cluster's five-beat input queue (the waiting beat and four behind it), and ``pay_ready`` falls once that queue is full.

A beat whose tag is not live and is not held by a waiting header breaks these rules.
It is accepted, discarded and counted in ``UNKNOWN_BEATS``, and ``ERROR.UNKNOWN`` is set.

Rated throughput
~~~~~~~~~~~~~~~~

Each engine walks one byte in every cycle in which at least five of its contexts hold data (bytes received and not yet walked), its match queue has room, and no final read (see "Walk") has waited 16 cycles for a free node bank.
The cluster then walks 8 bytes per cycle, 8.48 GB/s or 67.8 Gb/s at 1.06 GHz.
The input keeps every engine at that rate when it keeps at least five flows with data on every engine, interleaves the beats of different flows, and lets no flow run more than four beats ahead of its walk.
A flow that runs further ahead stops the payload stream for every engine until its engine catches up.

Each flow needs a header, so short flows limit what the input can supply.
With a header every third cycle, flows shorter than 24 bytes cannot fill the payload port.
A short last beat takes a whole cycle of the port, so the port carries 8 bytes in every cycle only with flows whose length is a multiple of 8 bytes.
A beat whose flow has not yet been given a context waits at the head of the input queue and holds the beats behind it.
Flows of 24 bytes therefore keep the rated rate only when the first beat of each flow goes in at least 8 cycles after its header.
Flows of 32 bytes or more keep it also when the first beat follows the header at once.

Walk
----

Each engine holds the same kind of tables, normally loaded with the same contents.
A state is 10 bits.
For every byte of a flow, at byte offset ``k`` from the flow's first byte (counted modulo 65,536):

1. The byte's class is the 5-bit entry for that byte in the class map.
2. The node word of the current state gives a 32-bit class bitmap.
   If bit ``class`` of the bitmap is set, the next state is the transition entry at index ``base + rank``, where ``rank`` is the number of bitmap bits set below bit ``class`` (the sum is taken modulo 2,048).
   Otherwise the next state is the node word's default next state.
3. If the next state's node word has its match flag set, the cluster sends one candidate record for every entry of that state's rule list, with offset ``k``.

A flow starts in its group's root state, which is never a match state, so that a root's match flag is ignored at the flow's first byte.
Records of one flow leave in order of offset, and the records for one offset leave in rule-list order.
Records of different flows, and of different engines, may interleave in any order.

The match bit of each transition entry, and the default-target match bit of each node word, must equal the match flag of the state that they name.
The engine reads them to know whether a flow's last byte entered a match state.
Such a flow needs one more read of that state's node word, without a byte (the final read).
The engine makes it beside a byte visit, on a node bank that the visit does not use, and gives up one byte slot for it only after it has waited 16 cycles.
Spreading the states evenly over the four node banks keeps that rare.

Table formats
~~~~~~~~~~~~~

.. list-table:: Tables of each engine
   :header-rows: 1

   * - Table
     - ``TBL_ADDR.TABLE``
     - Words
     - Word
   * - Class map
     - 0
     - 64 x 21, at ``TBL_ADDR`` bits 5:0 (addresses 64 to 255 reach words 0 to 63)
     - bits ``5j+4:5j`` give the class of byte ``4a+j`` in word ``a``; bit 20 makes the word's parity even
   * - Node bank 0 to 3
     - 1 to 4
     - 256 x 64 each
     - state ``s`` is word ``s[7:0]`` of bank ``s[9:8]``
   * - Transition bank 0, 1
     - 5, 6
     - 256 x 64 each
     - index ``i`` is entry ``i[1:0]`` of word ``i[9:2]`` of bank ``i[10]``
   * - Rule list
     - 7
     - 256 x 32
     - one entry a word

.. list-table:: Node word
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - Class bitmap
   * - 42:32
     - Transition base
   * - 52:43
     - Default next state
   * - 53
     - Match flag
   * - 61:54
     - Rule-list pointer
   * - 62
     - Default-target match bit
   * - 63
     - Reserved, write 0

A transition word holds four 16-bit entries, entry ``j`` in bits ``16j+15:16j``.
In each entry, bits 9:0 are the next state, bit 10 is the target's match bit, and bits 15:11 are reserved and ignored by the walk.
A rule-list entry has the rule ID in bits 15:0 and the last-entry flag in bit 16, and bits 31:17 are reserved and ignored by the walk.
A state's rule list starts at its rule-list pointer and runs up to and including the first entry with the last-entry flag, wrapping from 255 to 0.

A class-map word whose parity is odd when it is read for a walk sets the engine's bit in ``ERROR.PARITY``.
The walk goes on with the class as read.

Candidate records
-----------------

.. list-table:: ``cand_data``
   :header-rows: 1

   * - Bits
     - Field
   * - 47:32
     - Rule ID
   * - 31:16
     - Flow tag
   * - 15:0
     - Offset of the byte that entered the match state

A context is released, and its tag stops being live, only after every record of its flow has been transferred on ``cand_``.
While ``cand_ready`` is low, records collect inside the cluster.
A byte's match is found only when the state that it entered is read.
The records of a flow's latest byte can therefore wait inside the cluster until its next byte arrives or its last beat ends the flow.
Once an engine's match queue has no room for the visits in flight, the engine stops walking, and the payload stream stops when that engine's buffers are full.
No record is ever lost or repeated.

Registers
---------

The registers are 32 bits wide, at word addresses, in the ``clk`` domain behind the APB slave.
A read returns 0 in bits that the table does not name.
An access to an address that is not listed completes with ``apb_pslverr`` high, and so does every access while the core logic is in reset.
A write to a read-only register and a read of a write-only register complete without error and do nothing.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 12 52

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5046_0100
     - Identification
   * - 0x004
     - ``RUN_EN``
     - RW
     - 0
     - 7:0 engine runs and takes new flows
   * - 0x008
     - ``STATUS``
     - RO
     - 0x0000_00FF
     - 7:0 engine idle; 8 table command busy; 9 readback data valid
   * - 0x00C
     - ``ERROR``
     - W1C
     - 0
     - 7:0 class-map parity error in engine; 8 unknown beat discarded
   * - 0x010
     - ``UNKNOWN_BEATS``
     - RO, write clears
     - 0
     - 15:0 beats discarded, saturating at 65,535
   * - 0x014
     - ``DEFAULT_GROUP``
     - RW
     - 0
     - 3:0 group of a header that no range entry matches
   * - 0x020
     - ``TBL_SEL``
     - RW
     - 0
     - 7:0 engines that a table command addresses
   * - 0x024
     - ``TBL_ADDR``
     - RW
     - 0
     - 7:0 word address; 10:8 table
   * - 0x028
     - ``TBL_WDATA_LO``
     - RW
     - 0
     - Write data, bits 31:0
   * - 0x02C
     - ``TBL_WDATA_HI``
     - RW
     - 0
     - Write data, bits 63:32
   * - 0x030
     - ``TBL_CMD``
     - WO
     - 
     - Write 1: table write; write 2: table read
   * - 0x038
     - ``TBL_RDATA_LO``
     - RO
     - 0
     - Readback, bits 31:0
   * - 0x03C
     - ``TBL_RDATA_HI``
     - RO
     - 0
     - Readback, bits 63:32
   * - 0x040
     - ``PERF_CTRL``
     - WO
     - 
     - Write 1: copy the counters to ``PERF_BYTES`` and ``PERF_CYCLES``; write 2: clear the counters; other values do nothing
   * - 0x044
     - ``PERF_BYTES``
     - RO
     - 0
     - Bytes walked in saturated cycles, at the last copy
   * - 0x048
     - ``PERF_CYCLES``
     - RO
     - 0
     - Saturated cycles, at the last copy
   * - 0x100 + 8n
     - ``RANGE_n_CFG``, n = 0 to 23
     - RW
     - 0
     - 0 enable; 11:8 group; 23:16 protocol
   * - 0x104 + 8n
     - ``RANGE_n_PORTS``
     - RW
     - 0
     - 15:0 low port; 31:16 high port
   * - 0x200 + 4g
     - ``ROOT_g``, g = 0 to 15
     - RW
     - 0
     - 9:0 root state of port group ``g``

Writes to ``RANGE_n``, ``ROOT_g`` and ``DEFAULT_GROUP`` take effect for headers accepted after the write completes.
For a header accepted while the write is in progress, either value may apply.

An engine is idle when none of its contexts is busy or reserved, its queues and record paths are empty, and all its payload credits have returned.
Clearing a ``RUN_EN`` bit stops new flows on that engine, and its current flows run to their release.
The dispatcher sees a write to ``RUN_EN`` one cycle after the register takes it, well before the write completes on APB, so a header accepted after the write has completed is never reserved on an engine that it stopped.
``hdr_ready`` is low in the two cycles after the first cycle in which the dispatcher sees a bit cleared.

Table access
~~~~~~~~~~~~

Load a table word as follows: clear the engines' ``RUN_EN`` bits, poll ``STATUS`` until their idle bits are set, write ``TBL_SEL``, ``TBL_ADDR``, ``TBL_WDATA_LO`` and ``TBL_WDATA_HI``, and write 1 to ``TBL_CMD``.
The write goes to every engine named in ``TBL_SEL`` at once.
It is done when its write to ``TBL_CMD`` completes, so the next command can follow at once.
Unused high bits of a narrower table's word are ignored.

To read a word, set exactly one bit in ``TBL_SEL`` and write 2 to ``TBL_CMD``.
``STATUS`` bit 8 is high until the word has arrived in ``TBL_RDATA_LO`` and ``TBL_RDATA_HI``, and bit 9 then rises.
Bit 9 falls when the next table command is accepted.
Wait for bit 8 to fall before the next table command.
A read of the class map returns its 21 bits with zeros above, and likewise for the rule list.

A write to ``TBL_CMD`` completes with ``apb_pslverr`` high, issues nothing and leaves ``STATUS``, ``TBL_RDATA_LO`` and ``TBL_RDATA_HI`` as they were, when ``TBL_SEL`` is 0, when a read names more than one engine, when any named engine has its ``RUN_EN`` bit set or is not idle, when a table command is still busy, or when the value is neither 1 nor 2.
A table command takes one command-bus cycle from the payload stream.

Performance counters
~~~~~~~~~~~~~~~~~~~~

A saturated cycle is one in which every engine has at least five contexts holding data.
The cluster counts saturated cycles, and the bytes walked in them, in two 32-bit counters that wrap.
Writing 1 to ``PERF_CTRL`` copies both in the same cycle to ``PERF_BYTES`` and ``PERF_CYCLES``.
Their ratio, in bytes per 1000 cycles, is the cluster's walk rate under the rated input, and it is 8000 when every engine walks a byte in every such cycle.

APB access
~~~~~~~~~~

The APB slave follows the AMBA APB protocol with wait states.
Each access is passed to the core clock domain in a request and acknowledge handshake, so an access takes a few cycles of each clock.
The slave never reorders or repeats an access.

Clocks and resets
-----------------

``clk`` and ``pclk`` are asynchronous to each other.
Each reset is asserted asynchronously and is released through a two-stage synchronizer in its own clock domain.
Both clocks must run while either reset is low.
``pclk`` may stop while no APB access is in progress and both resets are high.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it clears
   * - ``rst_n``
     - 8 ``pclk`` cycles and 16 ``clk`` cycles
     - every flow, context, queue, counter and register of the ``clk`` domain; not the table contents
   * - ``presetn``
     - 8 ``pclk`` cycles and 16 ``clk`` cycles
     - the APB slave and its side of the handshake

A reset of ``clk`` alone drops every flow and every record in the cluster, and ``RUN_EN`` returns to 0, so that software must set it again.
``hdr_ready`` and ``pay_ready`` fall at the first or second ``clk`` edge after ``rst_n`` falls, and the logic behind them enters reset at least one cycle after that, so no transfer is accepted into logic that is in reset.
Records can still leave on the ``cand_`` port until the logic enters reset, and ``cand_valid`` is low from the fourth ``clk`` edge after ``rst_n`` falls.
A record that leaves during the first reset after power-up carries no meaning, because the logic starts from an unknown state, so the receiver must ignore records while ``rst_n`` is low.
After ``rst_n`` rises, the logic leaves reset within six ``clk`` cycles, and the ready outputs rise no earlier than one cycle after it.
An APB access that is in progress when the core logic enters reset completes with ``apb_pslverr`` high, unless the core had already acknowledged it; an acknowledged read returns its data.
Accesses during the core reset, and until the APB side has seen it end, complete with ``apb_pslverr`` high.
A table write that completes without ``apb_pslverr`` has reached the engines named in ``TBL_SEL``, and it stays in their tables across a later core reset.

A reset of ``pclk`` alone ends the access in progress without completing it, and leaves the registers of the ``clk`` domain as they are.
A write whose request had already reached the core domain is carried out once.
``apb_pready`` is low from the first or second ``pclk`` edge after ``presetn`` falls until the slave is out of reset.

The minimum lengths let the other clock domain see the reset through its synchronizer and return its side of the handshake to idle before the reset ends.

Pass-through bus
----------------

``ps_out`` equals ``ps_in`` delayed by exactly two ``clk`` cycles.
The bus is not reset.
Its registers are on the scan chains like every other flop, so in ``shift`` mode the bus carries scan data.

Test
----

In ``func`` mode ``test_mode`` and ``scan_en`` are low.
In ``shift`` mode both are high, both clocks run at 100 MHz, and each chain shifts one bit a cycle from ``scan_in[i]`` to ``scan_out[i]``.
``test_mode`` bypasses the reset synchronizers, so that ``rst_n`` and ``presetn`` reach the flops directly.
The synchronizers' own flops are not on a chain.
