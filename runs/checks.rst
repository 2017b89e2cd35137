Own sign-off checks
===================

The sign-off command does not trace scan chains, does not simulate the control outputs in four states, times a hardened block only through its Liberty view at the top, and measures neither the hold buffer share, the SLVT share nor the starting utilization.
The project's own scripts in ``flow/checks`` cover these, and ``checks.mk`` runs them for each level.
Every script prints its progress, ends with a ``PASS`` or ``FAIL`` line, and exits nonzero on a miss.
A missing file, tool or report section, a line it cannot read, a crash or a time-out is a failure.

.. list-table:: Checks
   :header-rows: 1
   :widths: 18 30 52

   * - Check
     - Scripts
     - What fails it
   * - Scan shift
     - ``scan_chains.tcl``, ``scan_shift.py``
     - A chain that forks or ends anywhere but a ``scan_out`` port, a scan flop on no chain, or a pattern that does not arrive intact after exactly the chain's length
   * - Control outputs after reset
     - ``control_x.py``
     - A listed control output that is X or Z in any cycle from the last cycle of reset to 200 cycles after it
   * - Flat timing
     - ``flat_timing.py``, ``flat_timing.tcl``
     - Negative setup or hold slack in any mode and corner, a loaded net without parasitics, or a register without a clock
   * - Clock skew
     - ``clock_skew.tcl``
     - A clock whose late arrival spreads by more than 100 ps over its register and SRAM clock pins, through the hierarchy
   * - Cell targets
     - ``targets.tcl``, ``flow/scripts/count_b0.tcl``
     - Hold buffers at 8% of cell area or more, SLVT above 35% of cells, a starting utilization of the engine outside 52% to 54%, or a B0 count over 3% of the level's instances

Running the checks
------------------

Run ``make checks-engine`` once the engine is routed.
It takes about 3 minutes on 4 threads.
Run ``make checks-cluster`` once the top is routed, with ``CLUSTER_VARIANT`` set to the top's flow variant (``base`` by default).
The top's checks read the routed engine's netlist and SPEF into each of the eight instances, and the top's scan record takes the engine's own chain record, so they need the engine's results too.
``make checks-engine-faults`` runs each check once on a bad input and stops if any of them passes.

The scan check traces every chain in the routed database from its ``scan_in`` port, through buffers and inverters, to its ``scan_out`` port.
At the top a chain that enters an engine takes the engine's chain whole.
The simulation then loads the netlist with cell models that Yosys writes from the kit's Liberty (the clock gates are modelled by hand, since Yosys leaves them out) and the SRAM models in ``rtl/models``.
It holds ``test_mode``, ``scan_en`` and the resets high, runs every clock at the 100 MHz shift rate, and shifts 512 bits through each chain after filling it.
Every stage of an ASAP7 scan flop inverts, so a chain of odd length returns its pattern inverted, and the check expects that.
In Icarus the flops start unknown, so the first known bit at a scan output also shows the chain's length.
``CLUSTER_SCAN_SIMULATOR=verilator`` runs the top faster, but in two states.
On the engine, Verilator gave the same result in 75 s, nearly all of it to build the model.

The control output check holds every input at 0 apart from the clocks and resets, asserts the resets for 16 cycles of the slowest clock, and watches the listed outputs in Icarus.
The outputs are listed in ``checks.mk`` (``ENGINE_CONTROLS`` and ``CLUSTER_CONTROLS``).

The flat timing check runs one OpenSTA session for each mode and corner.
Each reads the level's netlist and its blocks' netlists, the level's SPEF and each block's SPEF under its instance (``read_spef -path``), and the mode's SDC with propagated clocks.
The shift constraints hold the SE pins of the scan flops at 1, not the ``scan_en`` port, because OpenSTA passes no clock edge through an ICG cell whose SE pin is held at 1.
In a shift mode the check fails if any scan flop's scan input has no setup or hold path.
On the engine's placed database of the build in ``make_signoff.rst``, the shift constraints that held the port left 1,003 of 3,349 scan inputs untimed, and the check failed on them.
The SRAMs are derated by 10% in every session, as the engine's SDC does, because the top's SDC does not name them.
The clock skew check runs in the same session.

Results on the engine
---------------------

The routed engine of the latest flow run, with the flow's SPEF at both corners (the kit has one RC set):

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Check
     - Figure
     - Result
   * - Scan shift
     - one chain of 3,349 flops, 513 bits intact after exactly 3,349 cycles (Icarus, 58 s)
     - pass
   * - Control outputs
     - ``idle`` 1, ``cand_valid``, ``rel_valid``, ``err_parity``, ``perf_walk`` and ``perf_full`` 0, all known in 201 samples
     - pass
   * - Flat timing, func
     - setup +24.8 ps (slow), hold +11.5 ps (fast)
     - pass
   * - Flat timing, shift
     - setup +4,036.6 ps (slow), hold +11.5 ps (fast)
     - pass
   * - Clock skew
     - 44.4 ps at slow, 28.0 ps at fast
     - pass
   * - Hold buffers
     - 1,603 cells, 117.2 um², 3.83% of 3,063.5 um²
     - pass
   * - SLVT
     - 1,773 of 22,177 cells, 7.99%
     - pass
   * - Starting utilization
     - 53.10% of the 14,202 um² core on the floorplan database
     - pass
   * - B0 count
     - 29 of 22,186 instances, 0.13% (limit 665)
     - pass

.. code-block:: text

   mode    corner                       setup                      hold
   func    slow                 24.8 (0.0, 0)             31.8 (0.0, 0)
   func    fast                286.2 (0.0, 0)             11.5 (0.0, 0)
   shift   slow               4036.6 (0.0, 0)             31.8 (0.0, 0)
   shift   fast               4225.4 (0.0, 0)             11.5 (0.0, 0)
   clock skew: func slow clk 44.4 ps, from u_walk.g_node[2].u_node.u_macro/clk to u_ctx.g_ctx[17].tag_q[0]$_DFF_P_/CLK

The functional slack equals the sign-off run's on the same database (setup 24.758 ps at SS, hold 11.522 ps at FF).
Shift setup is lower than the sign-off run's 4,251.2 ps, because the worst shift path here is the gating check from ``scan_en`` to a clock gate's SE pin, which the moved case analysis adds.
The skew includes the SRAM clock pins.
Node bank 2 is clocked first, at 191.0 ps, and the latest register at 235.4 ps, while the registers alone span 28 ps.
The sign-off run's ``clock_skew`` figure, 31.4 ps, counts registers only.

Trial on the placed top
-----------------------

The top is not routed yet, so ``make checks-cluster`` fails at once on its missing database and netlist.
To try the top's paths through the scripts, they were run by hand on the placed top of the 55 um spine run, with its netlist written from the database and the routed engine in every instance.

* The scan record traces nine chains: chains 0 to 7 hold 4,640 flops each (the engine's 3,349 and 1,291 top flops), and chain 8 holds the 84 ``pclk`` flops. Every one of the top's 10,412 scan flops is on a chain.
* All nine chains shift intact after exactly their length in Icarus, in 24 minutes.
* ``hdr_ready``, ``pay_ready``, ``cand_valid``, ``apb_pready`` and ``apb_pslverr`` stay known after reset.
* The flat timing session reads the engine's SPEF under each of ``u_engine_0`` to ``u_engine_7`` and times 37,201 ``clk`` sinks. It fails, as it must, because the top's 75,435 loaded nets have no parasitics. The placed top has no clock tree yet, so its slack and skew figures mean nothing.
* Cell targets: no hold buffers and no SLVT cells in 56,688 cells, before any repair.

The four sessions of the flat top took 43 minutes, two at a time, so expect about that once the top is routed.

Results on the routed top
-------------------------

``make checks-cluster CLUSTER_VARIANT=top3g CHECKS_THREADS=2`` ran on the third pass's routed top (``6_final.v``, ``6_final.spef``) with the signed-off engine in all eight instances.
The make stopped at flat timing, which fails; ``make checks-cluster-targets CLUSTER_VARIANT=top3g`` ran after it.

* Scan shift passes: nine chains, 39,753 flops. Chains 0 to 7 hold 4,958 or 4,959 flops each (an engine's chain and its share of the top's flops), chain 8 the 87 ``pclk`` flops, and every pattern arrives intact after exactly its chain's length (Icarus, about 25 minutes).
* Control outputs pass: ``hdr_ready``, ``pay_ready``, ``cand_valid``, ``apb_pready`` and ``apb_pslverr`` are known in all 201 samples after reset.
* Flat timing fails, with the sign-off run's misses and nothing inside the engines (four sessions, 15 minutes on two threads):

  .. code-block:: text

     mode    corner                       setup                      hold
     func    slow          -110.4 (-1031.3, 57)             23.2 (0.0, 0)
     func    fast                153.0 (0.0, 0)            -1.2 (-1.2, 1)
     shift   slow                708.1 (0.0, 0)             23.2 (0.0, 0)
     shift   fast                830.5 (0.0, 0)            -1.2 (-1.2, 1)

* Clock skew through the hierarchy passes: at the slow corner the top's 12,880 ``clk`` sinks arrive from 396.7 to 489.5 ps and the engines' registers from 426.5 to 492.9 ps, 96.2 ps in all against the 100 ps limit. The engines' registers lie 18 to 40 ps after the top's mean (434.4 ps).
* Cell targets pass: hold buffers 4,576 cells, 333.6 um², 2.65% of the top's cell area; SLVT 4,631 of 75,082 cells, 6.17%.
* The B0 count passes: the B0 limits (110 ps data slew, 10 ps hold uncertainty) would touch 1,349 of the top's 75,090 instances, 1.80% against the 3% limit: 200 nets over 110 ps and 1,149 buffers at 1,123 hold endpoints under 10 ps, over both modes (``build/checks/cluster/b0_count.rpt``).

Results on the fourth pass
--------------------------

``make checks-cluster CLUSTER_VARIANT=top5`` ran on the fourth pass before its closure ECO, with sign-off's extraction (``CLUSTER_SPEF_SLOW`` and ``CLUSTER_SPEF_FAST`` from ``build/signoff/pf_cluster_top5/parasitics``) and the sign-off run's DRC markers (``NESTED_VIOLATIONS``).
The make stopped at flat timing, and ``make checks-cluster-targets CLUSTER_VARIANT=top5`` ran after it.

* The scan record first failed on chain 6: the scan net from ``u_collect/eng_credit[6]`` to ``u_apb/cycles_q[12]/SI`` crosses the spine through 18 repeaters, and the search stopped at 16 cells. With the search 64 cells deep, all nine chains trace (12,961 top flops), and the scan shift passes (39,753 flops, every pattern intact after its chain's length).
* Control outputs pass (5 outputs, 200 cycles).
* Flat timing fails with the sign-off run's setup miss and a smaller hold miss:

  .. code-block:: text

     FAIL  timing func fast: hold slack -8.8 ps, 12 failing endpoints
     FAIL  timing func slow: setup slack -159.0 ps, 10 failing endpoints
     FAIL  timing shift fast: hold slack -8.8 ps, 12 failing endpoints

* Clock skew through the hierarchy fails at the slow corner: 127.4 ps (limit 100 ps), from the pass-through's second stage (``u_passthru/ps_out[393]``, now at the spine's east end, 389.8 ps at its earliest) to the registers of ``u_engine_5`` (517.2 ps at their latest). The engines' registers now lie 7 to 60 ps after the top's mean (438.9 ps), against 18 to 40 ps in the third pass.
* Cell targets pass: hold buffers 4,315 cells, 314.6 um², 2.48% of the cell area; SLVT 5,141 of 75,910 cells, 6.77%.
* The nested black-box check passes: all 5,451 M4.W.3 markers of the sign-off run lie on SRAM supply pins inside the engines.
* The B0 count passes: the B0 limits would touch 2,036 of the top's 75,918 instances, 2.68% against the 3% limit (144 nets over 110 ps and 1,892 buffers at 1,038 hold endpoints under 10 ps), up from 1.80% in the third pass; 532 of those hold endpoints and 1,370 of the buffers are the pass-through's first stage (``u_passthru/west_q``).

Results on the fifth pass
-------------------------

``make -k checks-cluster-scan checks-cluster-x checks-cluster-timing checks-cluster-targets CLUSTER_VARIANT=top7s CHECKS_THREADS=2 CLUSTER_SCAN_SIMULATOR=verilator`` ran on the fifth pass with the flow's extraction (``6_final.spef``) at both corners; the nested black-box check waits for the sign-off run's DRC markers.

* The scan record traces all nine chains (12,961 top flops), and the scan shift passes in Verilator (39,753 flops).
* Control outputs pass (5 outputs, 200 cycles).
* Flat timing fails on setup only; hold now passes in both modes:

  .. code-block:: text

     func    slow           -68.4 (-1017.0, 52)              8.5 (0.0, 0)
     func    fast                154.4 (0.0, 0)              0.8 (0.0, 0)
     FAIL  timing func slow: setup slack -68.4 ps, 52 failing endpoints

* Clock skew through the hierarchy fails at the slow corner at 156.1 ps (127.4 ps in the fourth pass), from ``u_engine_4``'s SRAM clock (432.5 ps) to ``u_dispatch/head_data[27]`` (588.6 ps). The top's own registers spread from 434.8 to 588.6 ps, and engines 1 and 3 arrive 50 to 60 ps after the other six (mean 513.2 and 519.6 ps against 458.6 to 472.5 ps), though the tree stage measured all eight within 10 ps of the top's mean on placement parasitics. At the fast corner it passes at 97.0 ps.
* Cell targets pass: hold buffers 4,418 cells, 322.1 um², 2.54% of the cell area; SLVT 5,679 of 75,986 cells, 7.47%.
* The B0 count passes and falls: the B0 limits would touch 1,243 of the top's 75,994 instances, 1.64% against the 3% limit (253 nets over 110 ps and 990 buffers at 989 hold endpoints under 10 ps), against 2.68% in the fourth pass, above the engine-like share of 1.5% that the closure aimed for.

Results on the sixth pass
-------------------------

``make -k checks-cluster CLUSTER_VARIANT=top8 CHECKS_THREADS=2`` ran on the sixth pass with the sign-off run's extraction (``parasitics/SS.spef`` and ``FF.spef``) and its DRC markers, in the clean clone that built it, on 2026-12-26.

* The scan record traces all nine chains, and the scan shift passes in Icarus (39,753 flops).
* Control outputs pass (5 outputs, 200 cycles).
* Flat timing fails, with the sign-off run's setup and hold misses:

  .. code-block:: text

     mode    corner                       setup                      hold
     func    slow          -85.2 (-1970.6, 102)            -1.6 (-2.8, 2)
     func    fast                136.3 (0.0, 0)          -6.2 (-65.9, 32)
     shift   slow                722.0 (0.0, 0)            -1.6 (-2.8, 2)
     shift   fast                836.3 (0.0, 0)          -6.2 (-65.9, 32)

* Clock skew through the hierarchy fails at the slow corner at 139.1 ps, from ``u_header/range_proto[75]`` to ``u_dispatch/head_data[11]``; at the fast corner it passes at 71.5 ps. The engines' registers now stand 20 to 28 ps either side of the top's mean (engine means 427.5 to 475.6 ps against 447.7 ps), and the late end is the dispatcher's head branch (up to 538.5 ps), whose ICGx1 gate drives 28.7 um of wire to the branch's root.
* Cell targets pass: hold buffers 4,251 cells, 309.9 um², 2.43% of the cell area; SLVT 5,913 of 76,187 cells, 7.76%.
* The B0 count passes: 1,367 of 76,195 instances, 1.79% against 3% (237 nets over 110 ps, 1,130 buffers at 1,088 hold endpoints under 10 ps).
* The nested black-box check passes: all 5,329 M4.W.3 markers lie within supply pins of the SRAMs inside the engines.

Results on the seventh pass
---------------------------

``make -k checks-cluster CLUSTER_VARIANT=top9 CHECKS_THREADS=4 CLUSTER_SCAN_SIMULATOR=verilator`` ran on the seventh pass with its sign-off run's extraction (``parasitics/SS.spef`` and ``FF.spef``) and DRC markers, in the clean clone at commit 9803f4d, on 2026-12-26.

* The scan record traces all nine chains, and the scan shift passes in Verilator (39,753 flops).
* Control outputs pass (5 outputs, 200 cycles).
* Flat timing fails, with the sign-off run's setup and hold misses:

  .. code-block:: text

     mode    corner                       setup                      hold
     func    slow            -73.0 (-531.0, 33)             20.7 (0.0, 0)
     func    fast                162.4 (0.0, 0)            -3.3 (-4.8, 2)
     shift   slow                721.9 (0.0, 0)             20.7 (0.0, 0)
     shift   fast                836.4 (0.0, 0)            -3.3 (-4.8, 2)

* Clock skew through the hierarchy passes for the first time: 96.6 ps at SS (139.1 ps in the sixth pass), from ``u_engine_6``'s SRAM clock to a register in ``u_engine_3``, and 71.4 ps at FF. The top's own registers now span 420.1 to 488.3 ps (399.3 to 538.5 ps), since the dispatcher's head branch, behind the gate that took ``ICGx4``, is no longer late; the engines' register means lie between 436.9 and 488.9 ps against the top's 456.8 ps.
* Cell targets pass: hold buffers 3,816 cells, 278.2 um², 2.09% of the cell area; SLVT 4,609 of 79,374 cells, 5.81%.
* The B0 count passes: 1,480 of 79,382 instances, 1.86% against 3% (390 nets over 110 ps, 112 of them the pass-through bus's channel hops, and 1,090 buffers at 1,085 hold endpoints under 10 ps).
* The nested black-box check passes: all 4,887 M4.W.3 markers lie within supply pins of the SRAMs inside the engines.

Results on the eighth pass
--------------------------

``make -k checks-cluster-scan checks-cluster-x checks-cluster-timing checks-cluster-targets CLUSTER_VARIANT=top10 CHECKS_THREADS=2`` (42.5 min, Icarus for the scan shift) and ``make checks-cluster-nested CLUSTER_VARIANT=top10 NESTED_VIOLATIONS=build/signoff/pf_cluster_top10/drc/violations.txt`` ran on the eighth pass after its threshold-voltage ECO, with the flow's own extraction (``6_final.spef``) and the sign-off run's DRC markers, in the clean clone at commit 4df62a3, on 2026-12-26.

* The scan record traces all nine chains, and the scan shift passes (39,753 flops).
* Control outputs pass (5 outputs, 200 cycles).
* Flat timing passes for the first time:

  .. code-block:: text

     mode    corner                       setup                      hold
     func    slow                  4.2 (0.0, 0)             27.4 (0.0, 0)
     func    fast                146.9 (0.0, 0)              1.5 (0.0, 0)
     shift   slow                709.3 (0.0, 0)             27.4 (0.0, 0)
     shift   fast                834.4 (0.0, 0)              1.5 (0.0, 0)

  Setup is 5.7 ps tighter flat than at sign-off (+9.9 ps), which times the engines from their Liberty views.
* Clock skew through the hierarchy passes: 99.7 ps at SS against the 100 ps limit (96.6 ps in the seventh pass), from ``u_engine_6``'s SRAM clock to a register in ``u_engine_7``, and 72.8 ps at FF. The engines' register means lie between 429.4 and 484.4 ps against the top's 446.5 ps at SS; the margin is 0.3 ps.
* Cell targets pass: hold buffers 3,987 cells, 290.7 um², 2.21% of the cell area; SLVT 3,327 of 76,260 cells, 4.36%.
* The B0 count passes: 1,264 of 76,268 instances, 1.66% against 3% (358 nets over 110 ps and 906 buffers at 905 hold endpoints under 10 ps).
* The nested black-box check passes: all 5,289 M4.W.3 markers lie within supply pins of the SRAMs inside the engines.

Results on the ninth pass
-------------------------

``make checks-cluster CLUSTER_VARIANT=top11 CHECKS_THREADS=2`` (46.2 min, Icarus for the scan shift) ran on the ninth pass after its threshold-voltage ECO, with the flow's own extraction, in the clean clone at commits 4c62437 and 8f10888, which do not change the checks, on 2026-12-26; it stopped after the flat timing and skew checks failed, and ``make -k checks-cluster-targets checks-cluster-nested CLUSTER_VARIANT=top11 NESTED_VIOLATIONS=build/signoff/pf_cluster_top11/drc/violations.txt`` then ran the rest.
``make -k checks-cluster-b0 CLUSTER_B0_VARIANT=top11 CHECKS_THREADS=2`` (44.1 min) ran the same checks on the top's B0 with the B0 engine in each instance.

* The scan record traces all nine chains, and the scan shift passes (39,753 flops), in A0 and in B0.
* Control outputs pass (5 outputs, 200 cycles), in A0 and in B0.
* Flat timing fails in A0 by 4.1 ps of setup at SS on 2 endpoints, both from ``cand_ready`` to the enable of the collector's output clock gate (``u_collect/u_out_gate.u_cell``), the path that the global route stage's repair left 16.6 ps short of its 30 ps margin; sign-off, which times the engines from their Liberty views, reads +0.7 ps. In B0 it fails by 2.1 ps of setup on 1 endpoint and by 1.3 ps of hold on 3:

  .. code-block:: text

     A0      mode    corner                       setup                      hold
             func    slow                 -4.1 (-5.9, 2)            20.5 (0.0, 0)
             func    fast                156.7 (0.0, 0)              3.6 (0.0, 0)
             shift   slow                707.0 (0.0, 0)             20.5 (0.0, 0)
             shift   fast                833.5 (0.0, 0)              3.6 (0.0, 0)
     B0      func    slow                 -2.1 (-2.1, 1)            15.6 (0.0, 0)
             func    fast                157.1 (0.0, 0)             -1.3 (-2.6, 3)

* Clock skew through the hierarchy fails: 104.1 ps at SS in A0 and 103.9 ps in B0, against 100 ps (99.7 ps in the eighth pass), from ``u_engine_6``'s SRAM clock to a register in ``u_engine_7``; 71.6 ps at FF. The engines' register means at SS lie between 431.0 and 490.4 ps against the top's 452.2 ps; the tree is the eighth pass's, and its nets were routed again in this pass.
* Cell targets pass: hold buffers 5,067 cells, 369.4 um², 2.74% of the cell area; SLVT 3,593 of 79,489 cells, 4.52% in A0 and 3,760, 4.73% in B0.
* The B0 count passes: 837 of 79,497 instances, 1.05% against 3% (295 nets over 110 ps and 542 buffers at 542 hold endpoints under 10 ps; 1.66% in the eighth pass).
* The nested black-box check passes: all 5,122 M4.W.3 markers lie within supply pins of the SRAMs inside the engines.
* The top's B0 change list passes: 171 of 79,497 instances, 0.22% against 3%.

Results on the thirteenth pass
------------------------------

``make signoff`` ran the own checks of the thirteenth pass (``top16``) in its own lanes, in the clean clone at commit f7aa08c, with the flow's own extraction after the threshold-voltage ECO: ``checks-cluster-scan checks-cluster-x checks-cluster-timing checks-cluster-targets`` on A0 (63 min on 2 threads, beside the sign-offs), ``checks-cluster-b0`` on B0 (66 min), and the nested black-box check on each sign-off's own DRC markers after it (``signoff-cluster-nested``, ``signoff-cluster-b0-nested``).
Every check passes, in A0 and in B0:

* The scan record traces all nine chains (13,013 scan flops of this level), and the scan shift passes (39,805 flops).
* Control outputs pass (5 outputs, 200 cycles).
* Flat timing passes, with every register timed in shift mode:

  .. code-block:: text

     A0      mode    corner                       setup                      hold
             func    slow                  6.1 (0.0, 0)             24.5 (0.0, 0)
             func    fast                155.5 (0.0, 0)             11.8 (0.0, 0)
             shift   slow                709.9 (0.0, 0)             24.5 (0.0, 0)
             shift   fast                834.8 (0.0, 0)             11.8 (0.0, 0)
     B0      func    slow                  6.1 (0.0, 0)             19.6 (0.0, 0)
             func    fast                155.1 (0.0, 0)              6.8 (0.0, 0)
             shift   slow                709.9 (0.0, 0)             19.6 (0.0, 0)
             shift   fast                834.8 (0.0, 0)              6.8 (0.0, 0)

* Clock skew through the hierarchy passes: 79.5 ps at SS in A0 against 100 ps, from a collector register's clock (``u_collect/cand_data[44]``) to a dispatcher register's (``u_dispatch/gen_engine[0].u_table/tag[302]``); 59.5 ps at FF, from the same collector register to a register inside ``u_engine_0``; 79.5 ps at SS and 59.6 ps at FF in B0. The VT ECO's estimate on the same database read 79.5 ps and made no move.
* Cell targets pass: hold buffers 7,246 cells, 528.2 um², 3.85% of the cell area; SLVT 4,148 of 82,066 cells, 5.05% in A0 and 4,205, 5.12% in B0.
* The B0 count passes: 79 of 82,074 instances, 0.10% against 3% (58 nets over 110 ps and 21 buffers at 21 hold endpoints under 10 ps).
* The nested black-box check passes: all 5,219 M4.W.3 markers of the A0 sign-off lie within supply pins of the SRAMs inside the engines, and all 5,219 of the B0 sign-off likewise (``signoff-cluster-b0-nested``).
* The top's B0 change list passes: 57 of 82,074 instances, 0.07% against 3%.

Results on the twelfth pass
---------------------------

``make signoff`` ran the own checks of the twelfth pass (``top15``) in its own lanes, from a fresh clone, with the flow's own extraction after the threshold-voltage ECO: ``checks-cluster-scan checks-cluster-x checks-cluster-timing checks-cluster-targets`` on A0 (67 min on 2 threads, beside the sign-offs), ``checks-cluster-b0`` on B0 (71 min), and the nested black-box check on each sign-off's own DRC markers after it (``signoff-cluster-nested``, ``signoff-cluster-b0-nested``).
Every check passes, in A0 and in B0:

* The scan record traces all nine chains (13,013 scan flops of this level; eight chains through the engines, of 4,964 or 4,965 flops with the engines' own, and one of 87 top flops), and the scan shift passes (39,805 flops).
* Control outputs pass (5 outputs, 200 cycles).
* Flat timing passes, with every register timed in shift mode:

  .. code-block:: text

     A0      mode    corner                       setup                      hold
             func    slow                  8.9 (0.0, 0)             32.1 (0.0, 0)
             func    fast                163.0 (0.0, 0)             11.1 (0.0, 0)
             shift   slow                712.6 (0.0, 0)             32.1 (0.0, 0)
             shift   fast                834.7 (0.0, 0)             11.1 (0.0, 0)
     B0      func    slow                  8.9 (0.0, 0)             27.2 (0.0, 0)
             func    fast                163.0 (0.0, 0)              6.1 (0.0, 0)
             shift   slow                712.6 (0.0, 0)             27.2 (0.0, 0)
             shift   fast                834.7 (0.0, 0)              6.1 (0.0, 0)

* Clock skew through the hierarchy passes: 78.9 ps at SS in A0 against 100 ps, from a collector register's clock (``u_collect/cand_data[28]``) to a header register's (``u_header/range_low[363]``), both top registers; 59.8 ps at FF; 78.9 ps at SS and 59.9 ps at FF in B0. The VT ECO's estimate on the same database read 78.9 ps and made no move.
* Cell targets pass: hold buffers 7,167 cells, 522.5 um², 3.81% of the cell area; SLVT 4,097 of 81,942 cells, 5.00% in A0 and 4,193, 5.12% in B0.
* The B0 count passes: 142 of 81,950 instances, 0.17% against 3% (131 nets over 110 ps, now every net, and 11 buffers at 11 hold endpoints under 10 ps).
* The nested black-box check passes: all 5,271 M4.W.3 markers of the A0 sign-off lie within supply pins of the SRAMs inside the engines, and all 5,271 of the B0 sign-off likewise (``signoff-cluster-b0-nested``).
* The top's B0 change list passes: 96 of 81,950 instances, 0.12% against 3%.

Results on the eleventh pass
----------------------------

``make -k checks-cluster-scan checks-cluster-x checks-cluster-timing checks-cluster-targets CLUSTER_VARIANT=top14 CHECKS_THREADS=2`` (42.4 min, Icarus for the scan shift) ran on the eleventh pass after its threshold-voltage ECO, with the flow's own extraction, in the clean clone at commit 90b79cc, beside the A0 sign-off, and ``make checks-cluster-nested CLUSTER_VARIANT=top14 NESTED_VIOLATIONS=build/signoff/pf_cluster_top14/drc/violations.txt`` after it.
``make -k checks-cluster-b0 CLUSTER_B0_VARIANT=top14 CHECKS_THREADS=2`` (38.2 min) ran the same checks on the top's B0 with the B0 engine in each instance.
Every check passes, in A0 and in B0:

* The scan record traces all nine chains, and the scan shift passes (39,753 flops).
* Control outputs pass (5 outputs, 200 cycles).
* Flat timing passes:

  .. code-block:: text

     A0      mode    corner                       setup                      hold
             func    slow                  0.4 (0.0, 0)             29.3 (0.0, 0)
             func    fast                154.3 (0.0, 0)              7.5 (0.0, 0)
             shift   slow                706.3 (0.0, 0)             29.7 (0.0, 0)
             shift   fast                833.1 (0.0, 0)              7.5 (0.0, 0)
     B0      func    slow                  3.0 (0.0, 0)             24.7 (0.0, 0)
             func    fast                154.2 (0.0, 0)              2.5 (0.0, 0)
             shift   slow                706.3 (0.0, 0)             24.7 (0.0, 0)
             shift   fast                833.1 (0.0, 0)              2.5 (0.0, 0)

* Clock skew through the hierarchy passes: 80.6 ps at SS in A0 against 100 ps (103.1 ps in the tenth pass), from the same header register's clock (``u_header/range_proto[110]``, 411.9 ps) to the same register in ``u_engine_3`` (492.5 ps); 59.4 ps at FF; 80.7 ps at SS and 59.5 ps at FF in B0. The VT ECO's estimate on the same database read 80.8 ps and made no move (``cluster/route_top11.rst``).
* Cell targets pass: hold buffers 6,605 cells, 481.5 um², 3.53% of the cell area; SLVT 3,496 of 81,101 cells, 4.31% in A0 and 3,584, 4.42% in B0.
* The B0 count passes: 215 of 81,109 instances, 0.27% against 3% (116 nets over 110 ps and 99 buffers at 99 hold endpoints under 10 ps; 0.38% in the tenth pass).
* The nested black-box check passes: all 5,034 M4.W.3 markers lie within supply pins of the SRAMs inside the engines.
* The top's B0 change list passes: 88 of 81,109 instances, 0.11% against 3%.

Results on the tenth pass
-------------------------

``make -k checks-cluster-scan checks-cluster-x checks-cluster-timing checks-cluster-targets CLUSTER_VARIANT=top13 CHECKS_THREADS=2`` (50.8 min, Icarus for the scan shift) ran on the tenth pass after its threshold-voltage ECO, with the flow's own extraction, in the clean clone at commit b1ffaae, beside the A0 sign-off, and ``make checks-cluster-nested CLUSTER_VARIANT=top13 NESTED_VIOLATIONS=build/signoff/pf_cluster_top13/drc/violations.txt`` after it.
``make -k checks-cluster-b0 CLUSTER_B0_VARIANT=top13 CHECKS_THREADS=2`` (39.6 min) ran the same checks on the top's B0 with the B0 engine in each instance.

* The scan record traces all nine chains, and the scan shift passes (39,753 flops), in A0 and in B0.
* Control outputs pass (5 outputs, 200 cycles), in A0 and in B0.
* Flat timing passes in A0 and in B0 (in the ninth pass it failed by 4.1 ps of setup in A0, and in B0 by 2.1 ps of setup and 1.3 ps of hold):

  .. code-block:: text

     A0      mode    corner                       setup                      hold
             func    slow                  0.0 (0.0, 0)             29.9 (0.0, 0)
             func    fast                152.4 (0.0, 0)              7.1 (0.0, 0)
             shift   slow                713.0 (0.0, 0)             30.8 (0.0, 0)
             shift   fast                836.1 (0.0, 0)              7.1 (0.0, 0)
     B0      func    slow                  1.9 (0.0, 0)             26.9 (0.0, 0)
             func    fast                152.6 (0.0, 0)              2.1 (0.0, 0)
             shift   slow                713.0 (0.0, 0)             26.3 (0.0, 0)
             shift   fast                836.1 (0.0, 0)              2.1 (0.0, 0)

* Clock skew through the hierarchy fails: 103.1 ps at SS in A0 against 100 ps (104.1 ps in the ninth pass), from a header register's clock (``u_header/range_proto[110]``, 412.4 ps) to a register in ``u_engine_3`` (515.5 ps); 78.8 ps at FF; 103.3 ps at SS and 78.9 ps at FF in B0. The engine clock trim brought ``u_engine_6`` and ``u_engine_2`` into the pack (their earliest registers at 431.3 and 432.2 ps), but once routed the engines' earliest registers still spread from 420.4 ps (``u_engine_1`` and ``u_engine_5``) to 470.9 ps (``u_engine_3``), 50 ps, where the clock tree stage's estimate had their pins within 26.5 ps.
* Cell targets pass: hold buffers 6,675 cells, 486.6 um², 3.57% of the cell area; SLVT 3,508 of 81,050 cells, 4.33% in A0 and 3,665, 4.52% in B0.
* The B0 count passes: 304 of 81,058 instances, 0.38% against 3% (202 nets over 110 ps and 102 buffers at 102 hold endpoints under 10 ps; 1.05% in the ninth pass).
* The nested black-box check passes: all 5,255 M4.W.3 markers lie within supply pins of the SRAMs inside the engines.
* The top's B0 change list passes: 157 of 81,058 instances, 0.19% against 3%.

Failing runs
------------

Each check was run once on a bad input made from the routed engine (``make checks-engine-faults``).
The inputs are copies under ``build/checks/engine/faults``.
The slowed data net and clock leaf are picked from the build under test (``make_fault.py pick-net``).
They were once named in ``checks.mk`` after an earlier build, and on the clean build of commit 251f89b the named net (``net6886``) lay on no failing path, so flat timing passed that bad input and the target failed, as it should.
The figures below for flat timing and clock skew come from the rerun on that clean build (commit ad13b01); the others are unchanged from it.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Check
     - Bad input
     - Result
   * - Scan record
     - the SI pin of ``u_issue.eligible[13]`` left open in a copy of the database
     - chain ends after 425 flops
   * - Scan shift
     - the same pin left open in a copy of the netlist
     - 513 of 513 bits wrong
   * - Control outputs
     - the D pin of the ``idle`` register tied to ``1'bx``
     - ``idle`` unknown in every sample
   * - Flat timing
     - the capacitance of the most loaded net on the worst setup path of the check's own slow report raised twentyfold
     - setup -204.2 ps (``net6624``, 16.6 fF, in the clean build of commit 251f89b)
   * - Clock skew
     - the resistance of the clock leaf net with the most pins raised three hundredfold
     - skew 244.5 ps (``clknet_leaf_116_clk_regs``, same build)
   * - Cell targets
     - every cell with an SLVT twin of the same width swapped to it
     - SLVT 100%

.. code-block:: text

   FAIL  chain from scan_in: after 425 flops the net _00419_ feeds 0 chain stages
   FAIL  2924 of 3349 scan flops are on no chain, such as {asg_ctx_q\[0\]$_DFF_P_} ...
   SCAN CHAINS FAIL: 2 fault(s); no record written

   FAIL  chain scan_in: 513 of 513 bits wrong at scan_out, first at cycle 3348 (pattern bit 0: got x, expected 1)
   SCAN SHIFT FAIL: 1 fault(s) in 1 chain(s)

   FAIL  idle: unknown in 201 of 201 samples, first at reset, last at 199
   CONTROL X FAIL: 1 of 6 control outputs unknown after reset

   func    slow        -182.2 (-13260.5, 164)             31.8 (0.0, 0)
   FAIL  timing func slow: setup slack -182.2 ps, 164 failing endpoints
   FLAT TIMING FAIL: 1 sessions, 1 fault(s)

   clock skew: func slow clk in pf_engine: 3358 sinks, 191.0 to 567.4 ps, mean 219.9
   FAIL  skew func slow: clk skew 376.4 ps over 100 ps, from u_walk.g_node[2].u_node.u_macro/clk to u_payload.free_map[3]$_SDFF_PN1_/CLK
   CLOCK SKEW FAIL: 1 clock(s) measured, 1 fault(s)

   FAIL  SLVT: 22177 of 22177 cells, 100.00% (at most 35%)
   TARGETS FAIL: 1 fault(s)

The resistive clock leaf also fails flat timing (setup -284.9 ps, hold -327.6 ps), as a real late leaf would.
The B0 count was shown to fail earlier, with its limit set to 0.1% and with a missing SPEF (see "Engine B0 instance count", section "Failing runs").

What is not checked yet
-----------------------

* The top's hold buffer and SLVT shares count the top's own cells. The engine's shares are checked on the engine.
* The SRAMs have one typical view for every corner, so timing through them is an estimate.
* Both corners read the same SPEF. The sign-off run's own extraction of the engine is the same file apart from its header, at every corner. You can give other parasitics with ``ENGINE_SPEF_SLOW``, ``ENGINE_SPEF_FAST``, ``CLUSTER_SPEF_SLOW`` and ``CLUSTER_SPEF_FAST``.
