Bench on the RTL
================

The cluster bench (``tb/pf_cluster_tb.sv``) was run with ``signoff run signoff/pf_cluster.toml --only bench,mutants``.
Its first runs on the complete RTL failed five of eleven runs, and a triage of each failure against the interface specification found one fault in the RTL and five in the bench.

RTL fault
---------

A core reset that landed one cycle after the APB block acknowledged a table write dropped the write, because the acknowledge rose a cycle before the command reached the dispatcher's command register.
It showed as ``test=reset_core +seed=2``:

.. code-block:: text

   BENCH ERROR: reset_core: table write acknowledged across a reset in cycle 3 left 638f7bc7

The core side of the APB block now acknowledges in the cycle in which the command lands.
The top's smoke bench sweeps a core reset over 200 steps of a table write, and fails on the old block.

Bench faults
------------

Verilator 5.046 passes 0 for a function call among a class constructor's arguments, so every flow got tag 0000 and the bench itself held each header until the previous flow was released.
That alone explained the workload's watchdog, the burst run's 13 beats in 500 cycles, the flows run's hang and the table run's low beat count.
The tag is now drawn in its own statement.
The table run read an engine that was still running, which the specification refuses, the backpressure run counted the record that legally leaves on the edge at which ``cand_ready`` falls, and the flows run expected a reused tag's beats to be refused at the port, where the specification lets them wait in the input queue.
The workload run asked for 2,000 saturated cycles in a window of 2,800, more than an input of one beat a cycle can give, since eight saturated engines walk exactly what the port carries; it now asks for 500.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Runs passing
     - 6 of 11
     - 11 of 11
   * - ``FIGURE bytes_per_kcycle``
     - no figure (watchdog)
     - 8000
   * - Run time, all runs
     - 235 s
     - 100 s
   * - Mutants at the top, all modules
     - not run
     - 26 of 30 caught, and 18 of 20 in control logic
   * - Mutants at the engine, all modules
     - not run
     - 23 of 30 caught (at least 85% needed), and 18 of 20 in control logic

A later change loads the bulk tables with ``pclk`` at 1.25 ns (every access that a run judges still uses 5 ns), loads only the words that the walks read in the table run, and keeps copying the performance counters until the window holds 2,000 saturated cycles.
The eleven runs then took 38 to 41 s in all, against the 40 s aim, and the workload still gave 8000 bytes per 1000 cycles over 2,109 saturated cycles (``signoff run --only lock,design,bench,mutants`` at both levels, with the mutant results above unchanged).
The engine's survivors ask for a flow over 2,048 bytes, and for tests of the payload free map, the round-robin mask, a context's busy flag and the credit's context.
Coverage and gate-level simulation were not run on the passing bench.

Mutants and coverage on the passing bench
-----------------------------------------

The engine's mutant check caught 23 of 30 mutants over all modules, against the 26 that it needs.
Each survivor was traced to what it changes at the cluster's ports, and the bench gained a test wherever the change is visible there.

.. list-table::
   :header-rows: 1
   :widths: 36 34 30

   * - Survivor
     - Seen at the ports as
     - Test now
   * - ``p_offset`` bit 11 stuck at 0
     - wrong offset in records beyond byte 2,047
     - five flows of 2,200 to 2,600 bytes on engine 0 (tables run)
   * - ``p_first`` stuck at 0
     - a record for the root before the first byte, when the root is a match state
     - 24 flows on engine 0 whose roots are match states (flows run)
   * - ``started_q`` of context 15 set at once
     - the same, for context 15 alone
     - the same 24 flows, which reach contexts 16 to 23 as well
   * - ``free_map[14]`` stuck at 0 in the group search
     - a buffered beat overwritten when word 14 is the only free word
     - the same 24 flows fill the payload pool, but word 14 was never the last free word in a scratch count
   * - ``below_eligible[21]`` stuck at 0 in the round-robin mask
     - only the order in which contexts are walked
     - none; the interface leaves that order free
   * - ``busy_q`` of context 8 stuck at 0
     - nothing, since the top's own count of busy contexts covers the engine's flag in ``STATUS``
     - none
   * - ``rel_ctx`` bit 2 inverted while no credit returns
     - nothing, since the top reads ``rel_ctx`` only with ``rel_valid``
     - none

Two control survivors were also answered or explained.
A ``perf_full`` stuck high on engine 0 is now caught twice by the workload: the measured window must hold exactly eight bytes for every saturated cycle, and with engine 0 stopped and its flows ended 1,000 cycles must count no saturated cycle at all.
A final-read wait counter that is not cleared at its load only costs an occasional byte slot, and the workload ends too few flows in a match state for the exact rate to show it.

Each new test was tried against its mutant in a scratch build of the mutated engine before the full check:

.. code-block:: text

   mutant 12 test=flows: BENCH ERROR record rule 1013 flow 6680 offset 65535: expected rule 1007 offset 4 next, and it is owed nowhere
   mutant 20 test=flows: BENCH ERROR record rule 1013 flow 1c93 offset 65535: expected rule 1007 offset 6 next, and it is owed nowhere
   mutant 21 test=tables: BENCH ERROR record rule 103 flow b69e offset 4: expected rule 103 offset 2052 next, and it is owed nowhere
   mutant 102 test=workload: BENCH ERROR workload: 17089 bytes in 2153 saturated cycles, eight engines walk 17224

Run time and build time
~~~~~~~~~~~~~~~~~~~~~~~

The simulator inlines a task at every call, and the bench's main process had grown to 400,000 lines of C++, which took about 30 minutes to compile on a loaded machine.
One process now carries out every APB access for its callers, and the walk helpers keep their loops rolled, so that the process has about 110,000 lines and the bench builds in about 5 minutes.
The bulk table loads and the header register set-up of the traffic runs now use a 0.4 ns ``pclk`` (from 1.25 ns), which takes a base load from 34.7 us to 24.4 us of simulated time.
Runs that have finished measuring cut their open flows short instead of waiting for flows of up to 1,280 bytes to end.
The eleven runs fell from 531 us to about 400 us of simulated time, which paid for the new tests.

A random start of the logic could also show a record at the third cycle of the power-up reset, which the bench took as a record of no live flow.
Records that leave during the power-up reset are now ignored, while every later reset is judged as before.

Results
~~~~~~~

The figures below come from ``signoff run --only bench,mutants,coverage`` at each level on the final bench, except the cluster's mutants, which ran before the flows run's 24 headers were made to go in ahead of their beats.
Run times are processor seconds on a machine shared with other jobs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Runs passing
     - 11 of 11
     - 11 of 11
   * - ``FIGURE bytes_per_kcycle``
     - 8000
     - 8000, and exactly 8 bytes in each of 2,153 saturated cycles
   * - Simulated time, all runs
     - 531 us
     - about 400 us
   * - ``rtl_simulation_s``
     - 38 to 44 s
     - 28.2 s (cluster), 33.7 s (engine)
   * - Bench build
     - about 30 minutes
     - about 5 minutes
   * - Engine mutants, all modules
     - 23 of 30
     - 27 of 30 (at least 26 needed)
   * - Engine mutants, control logic
     - 18 of 20
     - 18 of 20 (at least 14)
   * - Cluster mutants, all modules and control logic
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
   * - Engine coverage, lines and branches
     - not run
     - 100% (410 of 410), 100% (144 of 144)
   * - Cluster coverage, lines and branches
     - not run
     - 100% (1,300 of 1,300), 97.8% (449 of 459)

The engine's survivors are the round-robin mask bit, the busy flag and the held ``rel_ctx``, which the table above explains.
Its control survivors are the final-read wait counter and a transition-bank write enable stuck high on table reads; the second was caught before and is no longer, because the table run now reads back a different engine in full.
The ten branches left at the cluster level are the ``test_mode`` arms of the reset synchronizers, which the scan shift simulation drives and no functional run does.
The cluster's survivors are a credit refill of five instead of four and a stuck credit bit for one context of one engine, a register-file write enable stuck high, which only writes free words, and ``assigned_q`` inverted in context 11 of engine 3.
Gate-level simulation was not run on the new bench.

Table run from a random start
-----------------------------

The gate-level check of the engine failed the tables run from random and all-ones starts, and passed it from all zeros.
The RTL bench fails in the same way when you build it as sign-off does (Verilator with ``--x-initial unique``) and run it with ``+verilator+rand+reset+2``:

.. code-block:: text

   BENCH ERROR 84186 ns cycle 89275: a refused write reached engine 4
   BENCH ERROR 84386 ns cycle 89487: a refused write reached engine 5
   BENCH ERROR 87987 ns cycle 93305: a refused write reached engine 0
   BENCH ERROR 88187 ns cycle 93517: readback after two reads is 2606655a

The fault was in the bench.
The refused-command checks drew their rule-list word from all 256, while the load writes only the words that walks read and a sample of 1 in 16.
A word that was never written keeps the RAM's power-up contents, which match the bench's image only when that image is zero and the RAM starts from zeros.
The checks now draw the word from those that the load wrote into every engine.
No other run reads an unwritten word: the readback and multicast checks use loaded or sampled words, the write under traffic uses a word that walks read, and the core reset run writes its spare rule word before each read.

Each of the eleven runs was then repeated on the RTL from four starts (``+verilator+rand+reset+2`` with seeds 1, 2 and 3, and ``+verilator+rand+reset+1``) and from the usual zero start.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Tables run, random start, seed 1
     - 4 errors
     - passes
   * - Runs passing from the five starts
     - not run
     - 55 of 55
   * - Bench check, cluster (``rtl_simulation_s``)
     - 15 of 15
     - 15 of 15 (39.1 s)
   * - Bench check, engine (``rtl_simulation_s``)
     - 14 of 14
     - 14 of 14 (37.8 s)
   * - ``FIGURE bytes_per_kcycle``
     - 8000
     - 8000
   * - Gate-level check of the engine, synthesized and final netlists
     - 20 of 22 runs (tables fails at both)
     - 22 of 22 runs, each from three random starts and all ones (410 s)

The random starts ran with ``+verilator+noassert``.
The accounting assertions in the engine's match unit fire at the first clock edge, because the engine's registered copy of the reset is itself random until the synchronized reset reaches it, and they are not checked from a random start.

Stalled beats and payload credits
---------------------------------

The bench broke the valid and ready rule on its own payload port.
Verilator 5.046 compiled the agent's test ``beat_flow != null || beat_raw`` as a test of ``beat_raw`` alone (the generated C++ holds no trace of the handle), so a beat that the cluster had stalled was replaced by the next one at the following edge.
The same fault dropped ``header_flow == null`` from the test that decides when the traffic has drained, so a drain could end with a header still on offer.
A new check in every run compares the beat on offer with the one that was stalled at the previous edge.
On the old drive it fails every traffic run:

.. code-block:: text

   BENCH ERROR 25144 ns cycle 26664: bench fault: beat of flow 49f3 changed while pay_ready was low (now valid 1, flow 3245)
   BENCH ERROR 28197 ns cycle 29901: 980 beats changed before they were taken

The agent now marks a header and a beat on offer with flags of its own and tests no flow handle against ``null`` in a compound condition, which the generated code confirms.

The burst run had passed for the wrong reason.
Its burst count fell on every stalled cycle, so the eight beats were not back to back, and the 500 cycles after them carried 500 beats.
With the beat held, the burst's last four beats wait in the input queue for their credits, one walk of eight bytes each, and the first 250 cycles after the burst carry 55 beats.
The 500 cycles after the burst then carried 278 beats, fewer than the 350 that the run asked for, and 305 with the burst flow held back, since the window began inside the stall.
Round robin gives the burst flow a beat exactly as fast as its engine walks one, so the flow stays four beats ahead and stalls the stream on each of its turns, which is outside the input condition for the rated throughput.
The flow now sits out while the stream recovers, and the 500 cycles that follow the first 250 must carry at least 450 beats (500 measured).

The burst run also gained a test of every context's credits and of every engine's full payload pool, and it loads ``dense`` to pay for it.
Each of the 192 contexts takes five beats straight after each other with eight beats of other flows behind them, and the thirteen beats must take at least 36 cycles (49 at the least on the RTL).
Then each engine in turn takes four more beats for every context, which keeps its pool full for up to 484 cycles while the next beat waits.
With ``base`` tables and random payload, an overwritten buffer word seldom changed a record, so these beats are dense with matches.
Both parts were tried on the mutated top before the full check:

.. code-block:: text

   mutant 26 test=burst: BENCH ERROR 23305 ns cycle 24713: burst: context 20 of engine 2 took thirteen beats in 12 cycles, so its fifth beat did not wait for a credit
   mutant 18 test=burst: BENCH ERROR 29900 ns cycle 31707: record rule 214 flow 0d0a offset 108: expected rule 216 offset 109 next, and it is owed nowhere

The first is a credit bit of engine 2 context 20 inverted, which never lets the count run out.
The second is the payload buffer's write enable stuck high in engine 5, which writes the waiting beat over word 0 while the pool is full.
A credit refill of five, which an earlier draw left as a survivor, breaks the same fifth-beat rule but was not in this draw.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Beats changed while stalled (workload, random seed 1, flows, burst)
     - 603, 5,608, 4,494, 980
     - 0 in every run
   * - Burst run, beats in the 500 cycles judged after the burst
     - 500 (beats not held)
     - 500, from 250 cycles after the burst
   * - Runs passing from the five starts (random seeds 1 to 3, all ones, zeros)
     - 55 of 55
     - 55 of 55
   * - Simulated time, all runs (burst run)
     - 407 us (28 us)
     - 409 us (33 us)
   * - ``rtl_simulation_s``, cluster and engine
     - 39.1 s and 37.8 s
     - 40.6 s (48.0 s on a second check) and 48.4 s
   * - Gate-level check of the engine
     - 22 of 22 runs
     - 22 of 22 runs (466 s)
   * - Mutants at the top, all modules and control logic
     - 27 of 30, 19 of 20
     - 29 of 30, 19 of 20

The run times rest on a machine that carried other jobs, and they moved by up to 3 s for a single run between two checks of the same bench (the workload run of the older bench took 4.0 s and 5.4 s in two runs straight after each other).
The simulated time grew by 2 us in all, and the burst run took 2.96 s before and 2.85 s after at the top, so most of the rise is load, but no check of the final bench came in under the 40 s aim.
Two survivors remain.
``assigned_q`` inverted in context 11 of engine 3 makes the flag toggle every cycle, so the context is eligible and counted as holding data only every other cycle.
Records are unchanged, and only the saturated-cycle count moves, while engine 3 has exactly five contexts with data and context 11 is one of them, which no run sets up.
``offset_q`` bit 12 stuck at 0 in context 6 of engine 2 needs a flow of more than 4,096 bytes in that context.
The engine's own assertions were switched off (``+verilator+noassert``) in the runs from random starts, as described above.

Mutant survivors, header rate and short flows
---------------------------------------------

The mutant check of the top left two survivors on the bench above, both in engine copies, and the engine's own check one control survivor that the ports can see:

.. code-block:: text

   25,all,survived,,rtl/engine/pf_eng_ctx.sv:96: u_engine_3.u_ctx.g_ctx[11].assigned_q inverted
   97,control,survived,,"rtl/engine/pf_eng_ctx.sv:165: u_engine_2.u_ctx.g_ctx[6].offset_q[12] stuck at 0 (Yosys's $dff, pin Q, bit 12 of 16)"
   98,control,survived,,"rtl/engine/pf_eng_issue.sv:257: u_issue.f_load stuck at 0 in '!rst_n || f_load', in the logic of u_issue.f_wait"

Mutant 25 lets context 11 of engine 3 count as assigned only every other cycle, so an engine with exactly five contexts holding data, one of them context 11, walks less than a byte a cycle.
The flows run now gives four engines at a time exactly five flows each, behind flows that hold the engine's lowest contexts without data.
The five start at context 0, 5, 19, 10, 15, 3, 8 and 13 on engines 0 to 7, so every context number is among the five on some engine.
Each flow stays four beats ahead of its walk, and the port then takes the credits that the walks return, one beat in eight cycles for each engine.
A window of 500 cycles read 242 of 250 beats on the unchanged RTL, because the count swings with the turns of the round robin, so the run counts 640 cycles, which read exactly 320, and asks for 97% of that.

Mutant 97 needs a record beyond offset 4,095 from context 6 of engine 2.
While the registers are checked and one engine is read back, the tables run now gives every other engine e one flow of 4,200 to 4,400 bytes in context 3e, behind short flows whose beats wait until it has its context, and engine 0 keeps its five flows of 2,200 to 2,600 bytes.
Each of these flows ends with a match string, because with seed 4 a flow of 4,211 bytes had given no record beyond offset 4,064.

Mutant 98 keeps the final-read wait counter running across final reads, so a read skips a byte slot before it has waited 16 cycles.
The short flows of the flows run (below) now end in match states, so every engine makes a final read every few cycles, and the performance counters over them must show eight bytes in each saturated cycle.

Each new test was tried in a scratch build of the mutated design before the full checks:

.. code-block:: text

   top mutant 25 test=flows: BENCH ERROR 27549 ns cycle 29213: flows: engines 0 to 3 with five flows each took 261 beats in 640 cycles, so they walked less than a byte a cycle
   top mutant 97 test=tables: BENCH ERROR 53755 ns cycle 57004: record rule 103 flow ff53 offset 36: expected rule 103 offset 4132 next, and it is owed nowhere
   engine mutant 98 test=flows: BENCH ERROR 31865 ns cycle 33791: flows: short flows walked 5077 bytes in 637 saturated cycles, eight engines walk 5096

The dispatcher takes a header every third cycle, because it probes the flow table, checks the probe against the live tags and commits the context in three steps (``probe``, ``phase_q``, ``decide_q``), and its header queue holds four headers ahead of that.
The flows run measures the rate with flows of one length offered without a pause, up to 64 open, over 500 cycles each:

.. list-table:: Short flows, flows run, seed 1
   :header-rows: 1

   * - Flow length
     - First beat
     - Headers in 500 cycles
     - Bytes per 1000 cycles
   * - 16 bytes
     - at once
     - 166
     - 5,344
   * - 24 bytes
     - 8 cycles after the header
     - 166
     - 8,000
   * - 24 bytes
     - at once
     - 164
     - 7,456
   * - 32 bytes
     - at once
     - 126
     - 8,000

Headers went in every 3.01 cycles while they kept coming, and ten headers offered after 16 cycles without one went in at cycles 0, 1, 2, 3, 7 and then every third cycle.
So 24 bytes is the shortest flow that fills the port, with its first beat at least 8 cycles after the header, since a first beat that reaches the head of the input queue before its header has a context holds the beats behind it.
A sweep in a scratch build, with windows of 1,000 or 2,000 cycles and 48 to 128 open flows, gave 8,000 for 24-byte flows with the first beat 7 or more cycles after the header, 7,753 at 5 cycles and 7,601 to 7,833 at once, 8,000 at once for every length from 32 to 96 bytes, and 5,326 to 5,334 for 16 bytes.
One setting, 96-byte flows with the first beat 17 cycles after the header, read 7,964, and it was not followed up.
*Cluster interface*, sections *Headers* and *Rated throughput*, now states these rules.

The tables run had spent 11.5 us at 5 ns on the register check before the long flows, and 26.5 us at 5 ns on the readback of one engine.
The register check now runs while the long flows walk, the readback reads the first and last word of each table at 5 ns and the rest of the sample at 0.4 ns, and two reloads of the header registers at 5 ns, which wrote the values that the registers already held, are gone.
The write under traffic warms up for 600 cycles instead of 1,500, and waits 300 instead of 1,000 after the engine starts again.
A faster APB clock for the loads did not pay: at 0.1 ns a base load fell from 24.2 us to 21.3 us of simulated time, but took more processor time, because every ``pclk`` edge costs time too.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Mutants at the top, all modules and control logic
     - 29 of 30, 19 of 20
     - 30 of 30, 20 of 20
   * - Mutants at the engine, all modules and control logic
     - 27 of 30, 18 of 20
     - 27 of 30, 20 of 20
   * - Simulated time, all runs (tables, flows)
     - 409 us (106, 38)
     - 396 us (87, 44)
   * - ``rtl_simulation_s``, top
     - 46.1 s
     - 35.3, 42.2, 39.1 and 44.8 s in four checks
   * - ``rtl_simulation_s``, engine
     - 39.8 s
     - 38.8, 40.5 and 41.0 s in three checks
   * - Processor time, both benches side by side, four pairs
     - 181.4 s
     - 168.5 s

The figures after come from ``signoff run --only lock,design,bench,mutants`` at each level (``build/signoff/tests_cluster`` and ``tests_engine``), with all four checks passing, and ``FIGURE bytes_per_kcycle`` still 8000 over 2,140 saturated cycles.
The machine carried other jobs with a load of 5 to 14, and the same bench read from 35.3 to 44.8 s at the top, so the 40 s aim is met only on a quiet machine.
The four side-by-side pairs ran the old and new bench at the same time, and the new one took 7% less processor time in sum, although one pair went the other way.
All eleven runs also passed from four starts (``+verilator+rand+reset+2`` with seeds 1 to 3, and ``+verilator+rand+reset+1``), and the flows and tables runs with ``+seed`` 1 to 8.
The engine's three survivors are those explained above: the round-robin mask bit, the busy flag and the held ``rel_ctx``, none of which the ports can see.
Coverage and the gate-level check were not run on the new bench.

Engines stopped while headers go in
-----------------------------------

``+test=stop`` offers four headers with new tags at every delay from the start of a write of 0 to ``RUN_EN``, with ``cand_ready`` high and held low, and then stops the engines behind a header that waits for its tag (``tb/README.rst``).
On the dispatcher before the reservation at acceptance (commit 1c69b13) it failed with 143 errors; delays 0 to 4 passed, because those headers were entered before the write landed, and every delay from 5 to 19 failed:

.. code-block:: text

   BENCH ERROR ... stop, delay 5              : flows not walked in 3000 cycles with every engine stopped (STATUS 000000fb)
   BENCH ERROR ... stop, delay 5, records held: table write to engine 3 accepted while it holds a flow that owes records
   BENCH ERROR ... stop, delay 10              : STATUS 000000ff shows every engine idle while flows owe records
   BENCH ERROR ... stop, reused tag: STATUS 000000ff shows engines 02 idle while they hold flows that owe records
   BENCH ERROR ... record rule 1911 flow 0042 offset 0: expected rule 768 offset 0 next, and it is owed nowhere

The last line is a flow walked on a rule word that software rewrote after ``STATUS`` read idle (0x0777 for the 0x0300 of its acceptance).
The check against headers accepted after the write has completed was seen to fail on a scratch copy of the current dispatcher with the ``RUN_EN`` gate taken out of ``hdr_ready``.
Four set-up checks of the run have not been seen to fail: the waiting header not accepted, its beats not accepted, the engines not idle after 200 polls, and a table write refused with every engine stopped and idle.

On the current dispatcher (commit 2165688), ``signoff run signoff/pf_cluster.toml --only design,bench`` passed all twelve runs (2 min 20 s with the build), the workload still at 8000 bytes per 1000 cycles; in ``+test=stop`` the header that waits for its tag read ``STATUS`` 0x0FC and was walked and released 417 cycles after its acceptance with every engine stopped.
``--only coverage,mutants`` gave 100% of lines and 97.9% of branches, and 30 of 30 mutants caught, 20 of 20 in control logic (16 min).
The twelve runs take 52 to 68 s in all (52 s in a CI run of commit 845c17b), over the 40 s aim, about 3 s of it ``+test=stop``.
