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
