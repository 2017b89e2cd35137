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
