Engine boundary
===============

The engine ``pf_engine`` is hardened once and placed eight times.
Every input is captured in a register at the boundary, and every output comes from a register, so each side of the boundary owns a fixed share of the cycle.
None of the engine's interfaces has a ready signal: the top sends payload only against credits, and the engine sends records only against credits.

The engine has one parameter, ``NUM_CONTEXTS`` (8 to 24, default 24 from ``pf_pkg``).
Context numbers are 5 bits wide at the boundary whatever its value.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 24 6 70

   * - Port
     - Dir
     - Function
   * - ``clk``
     - in
     - Core clock
   * - ``rst_n``
     - in
     - Synchronous reset from the top, active low
   * - ``test_mode``, ``scan_en``
     - in
     - Test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - The engine's scan chain (tied off in the RTL, stitched in the layout)
   * - ``run_en``
     - in
     - Engine is running. Table commands are carried out only while it is low, and assigns and payload whatever its value.
   * - ``idle``
     - out
     - No context busy, no visit in flight, queues and record path empty
   * - ``err_parity``
     - out
     - Pulse: a class-map word read for a walk had odd parity
   * - ``perf_walk``
     - out
     - A byte visit was issued in the cycle before last
   * - ``perf_full``
     - out
     - At least five contexts held data in the same cycle as ``perf_walk``
   * - ``cmd_valid``
     - in
     - A command for this engine
   * - ``cmd_kind[1:0]``
     - in
     - 0 payload, 1 table write, 2 table read
   * - ``cmd_ctx[4:0]``
     - in
     - Payload: context
   * - ``cmd_last``, ``cmd_bytes[2:0]``
     - in
     - Payload: last beat of the flow, and its byte count (0 for eight)
   * - ``cmd_table[2:0]``, ``cmd_addr[7:0]``
     - in
     - Table commands: table and word address, as ``TBL_ADDR``
   * - ``cmd_data[63:0]``
     - in
     - Payload bytes, or table write data
   * - ``asg_valid``
     - in
     - Assign a flow to a context
   * - ``asg_ctx[4:0]``, ``asg_flow[15:0]``, ``asg_root[9:0]``
     - in
     - Context, flow tag and root state
   * - ``rel_valid``, ``rel_ctx[4:0]``
     - out
     - Payload credit: one buffered beat of this context has been walked
   * - ``cand_valid``
     - out
     - An entry on the record bus
   * - ``cand_kind[1:0]``
     - out
     - 0 candidate record, 1 table readback, 2 context release
   * - ``cand_data[63:0]``
     - out
     - Record in bits 47:0, readback word, or released context in bits 4:0
   * - ``cand_credit``
     - in
     - Pulse: the top has freed one entry of its input buffer for this engine

Payload
-------

The top keeps four credits for each context, one for each beat that the context can buffer, and sends a payload command only with a credit in hand.
The engine returns a credit on ``rel_`` when it has walked the last byte of a beat.
``cmd_last`` marks a flow's last beat, and ``cmd_bytes`` is read only with it.
A context's first payload command may arrive before, in the same cycle as, or after its assign command, and the engine walks nothing of the context until both have arrived.

The payload buffer has 64 words.
Each buffered beat takes one word from a shared free list, and each context holds at most four, so that ``NUM_CONTEXTS`` above 16 shares the words as a pool.
The top therefore also counts the engine's free words, 64 at reset, and needs one of those as well as a context credit for every payload command.
A word returns to the pool when its credit returns.

Records and releases
--------------------

The engine sends candidate records, table readback words and context releases on one bus, in the order in which it produces them.
It sends an entry only while it holds a credit.
The top's input buffer for each engine has four entries, so the engine starts with four credits after reset, and ``cand_credit`` returns one.

A release names a context whose flow has ended and whose records have all been sent ahead of it.
The top frees the context, its credits and its tag once every record ahead of the release has left on ``cand_``.
The engine counts the context as busy until it has sent the release, and the top until it has freed it.

Tables
------

Table commands arrive only while the engine is stopped and idle, and the engine ignores them while ``run_en`` is high.
A write is carried out in the cycle after it arrives.
A read returns the word as one readback entry on the record bus.
