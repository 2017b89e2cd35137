Design review
=============

Before design work began, the plan was reviewed by readers who had only the requirements and the plan, and who worked concrete cases through it.
Their findings are R1 to R13.
A second reading of the fixed plan found S1 to S5.
Each row gives the failing case, its severity, the fix now in *Cluster plan* or the reason for none, and what covers it.
Bench runs are named by their plusargs, and a run marked planned does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - ID
     - Case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With all 128 contexts busy, header 129 has no context. Its first beat then either blocks the payload stream, behind which the last beats that would free contexts wait, or is discarded as unknown and its flow goes unscanned.
     - high
     - A header is accepted only when a context on a running engine can be reserved for it, and its beats may follow only after its handshake.
     - ``+test=flows`` (8 x ``NUM_CONTEXTS`` + 1 interleaved open flows)
   * - R2
     - A visit after every flow's last byte costs a slot. Six 20-byte flows on one engine need 21 slots for 20 bytes, so the cluster gives 64.6 Gb/s against 67.8.
     - high
     - Each transition entry carries its target's match bit and each node word a default-target match bit, so only a flow that ends in a match state needs one more read (see S5).
     - ``+test=workload`` (walk rate), ``+test=model`` (patterns ending on a flow's last byte)
   * - R3
     - Assigns share the command bus with payload. A 64-byte flow then needs nine bus cycles for eight beats, 7.1 bytes per cycle.
     - high
     - Assigns travel on their own ``asg_`` fields beside the command bus.
     - ``+test=workload``
   * - R4
     - Flow 7 still has bytes and records in flight when a new flow 7 starts on another engine. Both send records for flow 7 at the same offsets, and the new header can overtake old beats that wait for credit.
     - medium
     - A tag is live from its header's handshake until its release, a header with a live tag waits, and a release follows its flow's last record.
     - ``+test=flows``
   * - R5
     - Eight back-to-back beats of one flow use up its four credits, and ``pay_ready`` stays low for about 160 cycles while the other engines run dry.
     - medium
     - None in the hardware. The specification states the input that keeps the rated throughput (five interleaved flows per engine, none more than four beats ahead).
     - ``+test=burst`` (stall and recovery)
   * - R6
     - A flow alone is picked every fifth cycle, always in its S4 cycle. If S4 advanced the read pointer, P would read the old one and walk byte 0 again instead of byte 8.
     - high
     - P advances the word pointer, offset and byte count itself, and S4 writes only the state.
     - ``+test=flows`` (one flow alone and exactly five flows, each over 16 bytes), ``+test=model``, ``+test=random`` with seeds 1 and 2
   * - R7
     - After ``RUN_EN[3]`` is cleared, the fewest-busy rule still sends new headers to engine 3, so it never becomes idle and its flows without credit block the payload stream.
     - high
     - Only running engines receive assigns, a stopped engine's flows run to their release, idle is defined, and software polls it before a table command.
     - ``+test=tables`` (a table write to one engine under full traffic), ``+test=stop`` (engines stopped across four handshakes and behind a header that waits for its tag)
   * - R8
     - 3% of the top is about 510 instances, but the 1,584 pass-through segments, repaired only to 160 ps in A0, can lie between 110 and 160 ps, and the spine's boundary nets leave A0 hold near zero slack.
     - high
     - A0 repairs data nets to 110 ps and hold to a 10 ps margin at the fast corner, with its own limits unchanged, and a script counts the instances that B0 would touch before A0 is signed off.
     - B0 instance count of the routed engine (run record ``engine/b0_count``: 29 of 22,186 instances); the top's count and the B0 sign-off run are planned
   * - R9
     - A beat completes at the edge at which the dispatcher enters reset, because ``pay_ready`` resets at that same edge. A core reset during an APB read's acknowledge clears the read data, and the read returns zero without an error.
     - medium
     - The readies fall at least one cycle before the logic enters reset (see S3), and the handshake's held address and data are not reset.
     - ``+test=reset_core``, ``+test=reset_apb``
   * - R10
     - Adding about 490 ps of clock insertion to the south and east output paths leaves them 105 to 255 ps short.
     - none
     - No fault. Port budgets count from the mean clock arrival at the port registers, so the insertion cancels, and ``cand_data`` needs about 230 ps of its 535 ps.
     - Port budget and port register items of the top's sign-off timing check, planned
   * - R11
     - The top's 55% share at the engine boundary seems to pay the engine's insertion twice, once in each level's budget.
     - none
     - No fault. The same convention holds at the engine, whose view carries its insertion against top registers balanced to it, and the engine keeps 396 ps. The plan states the convention.
     - Port budget items of the engine's sign-off timing check and the flat timing script, planned
   * - R12
     - The busiest spine cut carries over 1,000 nets, which need more than 40 um of M4 and M6 at 70% use, so a 45 um spine leaves too little for the centre units' wiring and the supply via stacks.
     - medium
     - The spine is planned at 55 um and confirmed by a global route of the placed centre units with the bus before the outline is fixed.
     - The spine's global route with its congestion map (run record ``r12_spine``). It overflows at 55 um with the top at 40,000 cells, so the spine height is still open.
   * - R13
     - The kit's technology LEF and the platform's RC settings give M8 and M9 no resistance, so the flow's own drop analysis stops (PSM-0021) or treats them as ideal.
     - medium
     - The flow sets their resistance from the extraction rules before its analysis, and the top's grid feeds the engine's M5 pins at least every 20 um.
     - The flow's drop report and the sign-off ``ir`` check at both levels, planned
   * - S1
     - With two free entries and a visit holding a reservation in each of S0 and S1, the old rule (stop while free entries are fewer than visits in flight) still lets P issue. If all three visits hit match states while ``cand_ready`` is low, the third push finds the queue full and a record is lost.
     - high
     - P issues only while the free entries exceed the reserved ones, in a match queue of eight entries.
     - ``+test=backpressure``, ``+test=random`` with seeds 1 and 2
   * - S2
     - The collector freed a tag as soon as the release arrived, while the flow's last record still waited in the collector for ``cand_ready``. A new header with that tag could then be accepted, and that record could no longer be told apart from the new flow's.
     - high
     - Releases travel in order behind their records on the engine's record bus, and the collector holds each one until every earlier record of that engine has left the ``cand_`` port.
     - ``+test=backpressure``, ``+test=flows``
   * - S3
     - Readies gated by the asynchronously asserted reset fall in the middle of a cycle, so a neighbour that samples them at its next edge can see a setup violation or a transfer that the cluster did not take.
     - medium
     - The reset takes effect at a clock edge. The readies fall from their registers at the first edge, at least one cycle before the logic behind them enters reset.
     - ``+test=reset_core``, ``+test=reset_apb``
   * - S4
     - The plan gave no minimum reset length. A core reset of two ``clk`` cycles is shorter than one ``pclk`` cycle, so the APB side can miss it and wait for an acknowledge that the reset has cleared.
     - medium
     - The specification gives each reset a minimum of 8 ``pclk`` and 16 ``clk`` cycles, derived in the plan from the synchronizers, the handshake's return to idle and the engine boundary registers.
     - ``+test=reset_core``, ``+test=reset_apb``, ``+test=reset_both``, each at the minimum length
   * - S5
     - The final read after a flow that ends in a match state took a byte slot. With 20-byte flows that all end so, an engine needs 21 slots for 20 bytes and misses the rated 67.8 Gb/s.
     - high
     - The final read is a side read on a free node bank beside a byte visit. After 16 cycles of waiting, P gives up one slot, and the table compiler spreads states over the four banks.
     - ``+test=workload`` (walk rate), ``+test=model``
