# Blenny-PF prefilter cluster

`pf_cluster` is the fast-pattern prefilter of an intrusion prevention processor.
Headers and reassembled payload enter on its north edge, eight hardened DFA engines (`pf_engine`) walk the payload one byte per cycle each against a compiled multi-string DFA, and candidate records (rule, flow, offset) leave on its south edge for downstream verification.
Software loads the tables over APB, and a 528-bit packet store bus passes through the cluster from west to east.
The design is SystemVerilog, built in the ASAP7 kit with OpenROAD-flow-scripts and the project's own Tcl stages.

![Routed top by unit](runs/cluster/pf_cluster_units.png)

The routed `pf_cluster` of the eleventh pass (variant `top14`, 380.68 x 420.52 um, detailed routing without a marker), drawn from its database by `flow/cluster/picture_floorplan.py` (`make cluster-units-picture UNITS_VARIANT=top14`).
The engines are light grey with their nine SRAMs each in dark grey, the north row placed R0 and the south row MX so that every engine's pins face the spine.
In the spine the APB block is purple, the header unit green, the dispatcher blue and the collector orange, and the two pass-through register columns at the spine's ends are black, as are the pass-through bus's repeaters in the three channels between the engine columns (one per bit in each channel at the bit's height, and those of the end segments nearer the spine), whose wires run over the engines.
The dispatcher's head logic stands in its own fence at the spine's centre (68.6 um wide), between the header unit and the west tables on one side and the collector and the east tables on the other.
The top's other cells (clock tree, repair buffers, reset synchronizers) are mid grey, and the power grid is left out.

## Targets and results

Revision A0 is measured below, and the B0 column holds the engine's B0, signed off on the tree of commit 4afd011 (`runs/engine/b0_eco.rst`), and the top's B0 on the eleventh pass, by threshold-voltage swaps, from its B0 sign-off (`runs/cluster/route_top11.rst`; not signed off).
Engine figures come from its sign-off on the tree of commit d785831 (`runs/signoff.csv`), which passed again under the re-divided drop share (0.3%) and the outline goal on the tree of commit 89b99a3.
Top figures come from the eleventh pass (variant `top14`): its sign-off on the scripts of commit 90b79cc for the global route stage and after (placement and clock tree the tenth pass's, on the scripts of commit b4f0cce) and the project's own checks (`runs/cluster/route_top11.rst`, `runs/checks.rst`), on the frozen RTL of commit 0457d83 and the ninth pass's synthesis and floorplan; every row of the top's column comes from it.
That pass predates the dispatcher's reservation at acceptance (commit 2165688) and the constraints of commit ee7e058, under which B0's 110 ps bound only the nets that a clock's data path reaches, the reset bound stopped at the synchronizers' clear pins, and shift mode left the registers behind the clock gates untimed.
The twelfth pass (variant `top15`, `runs/cluster/route_top12.rst`) lays out the current RTL under the current constraints, and has not been judged yet.

| Target | Limit | Engine, A0 | Top, A0 | B0 | Run |
|---|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 943 ps | +34.4 ps | +4.2 ps (after the threshold-voltage ECO; -4.9 ps before it, on the flow's extraction) | +34.4 ps (engine); +4.2 ps (top) | `runs/signoff.csv`, `runs/cluster/route_top11.rst`, `runs/engine/b0_eco.rst` |
| Hold at FF | 0 ps with 5 ps uncertainty (A0), 10 ps (B0) | +10.1 ps | +7.5 ps | +5.9 ps with 10 ps (engine); +2.5 ps with 10 ps (top) | `runs/signoff.csv`, `runs/cluster/route_top11.rst`, `runs/engine/b0_eco.rst` |
| Router markers, shorts, drc rules | none | none | none, no short; drc: see status | as A0 | `runs/cluster/route_top11.rst` |
| Data-net max transition | 160 ps (A0), 110 ps (B0) | passes, no net over 110 ps | 19 pins over 160 ps, worst 335.1 ps: 17 pass-through repeater inputs (hops left in the spine's halo strips, worst 276.1 ps) and two repair buffers; outputs under the limit | 105.2 ps worst (engine); 77 pins over 110 ps, worst 335.1 ps (top, data-path nets only; 163 in the tenth pass) | `runs/engine/ir.rst`, `runs/cluster/route_top11.rst`, `runs/engine/b0_eco.rst` |
| Clock-pin transition at TT | 60 ps | passes | passes, 36.6 ps worst | as A0 (top) | `runs/cluster/route_top11.rst` |
| Clock skew through the hierarchy | 100 ps | 31 ps in the engine | 80.6 ps at SS, 59.4 ps at FF (own check; 103.1 ps in the tenth pass) | 44.6 ps (engine, own check); 80.7 ps at SS (top, own check) | `runs/engine/slew_hold.rst`, `runs/checks.rst`, `runs/engine/b0_eco.rst` |
| Hold buffers | under 8% of cell area | 3.83% | 3.53% (6,605 cells) | 3.76% (engine); 3.53% (top) | `runs/checks.rst`, `runs/engine/b0_eco.rst` |
| SLVT share | at most 35% of cells | 7.99% | 4.31% | 8.05% (engine); 4.42% (top) | `runs/checks.rst`, `runs/engine/b0_eco.rst` |
| Engine starting utilization | 53% | 53.1% | | | `runs/engine/contexts.rst` |
| Cells | 22,000 engine and 17,000 top planned, at most 1.5 x 34,000 synthesized at the top | 18,116 synthesized | 48,023 synthesized, 81,101 logic cells routed | | `runs/signoff.csv`, `runs/cluster/route_top11.rst` |
| Spine height | 55 um planned | | 60 um, global route without overflow | | `runs/cluster/route_top3.rst` |
| B0 instances touched | at most 3% per level | 31 of 22,154 (0.14%) | 215 of 81,109 (0.27%) | 7 of 22,154 added (0.03%, engine); 88 of 81,109 swapped (0.11%, top) | `runs/engine/ir.rst`, `runs/checks.rst`, `runs/engine/b0_eco.rst`, `runs/cluster/b0_changes.rst` |
| Static IR drop | 2% per rail, shared as 0.3% engine and 1.7% top | 0.24% | 1.61% VDD, 1.51% VSS, fed at the flip-chip bumps | 0.243% (engine) | `runs/engine/ir.rst`, `runs/cluster/route_top11.rst`, `runs/engine/b0_eco.rst` |
| Sustained walk rate | 8000 bytes per 1000 cycles | 8000 | 8000 | | `runs/signoff.csv`, `runs/bench.rst` |
| Coverage | 90% of lines and branches | 100% and 100% | 100% and 97.8% | | `runs/bench.rst` |
| Mutants | 26 of 30, and 14 of 20 in control logic | 27 of 30, 20 of 20 | 30 of 30, 20 of 20 | | `runs/bench.rst` |

SRAM timing and power rest on the kit's typical-only views, so every slack that passes through a macro, the power (51.4 mW an engine, 454.9 mW for the cluster) and the static drop are estimates.
Every run, with its stage, slack, overflow, router markers and area, is listed in `runs/runs.rst`.

## Status

**Not signed off.**
The engine signs off (`SIGNOFF PASS`, every check of `signoff run signoff/pf_engine.toml`), and `make signoff` in a fresh clone rebuilt it to the same recorded figures and signed it off again under the current shift constraints (`runs/make_signoff.rst`).
Its routed layout is 82.62 x 174.96 um, with its nine SRAM macros in two mirrored columns and a south row, and its pins on the south edge.

The current RTL's top is the twelfth pass (variant `top15`, `runs/cluster/route_top12.rst`), which runs inside `make signoff` in a fresh clone (`runs/make_signoff.rst`).
On this machine the flow's multi-threaded stages take about 1.9 times as long as on the one that ran the earlier passes, so the run had not finished when this was last updated: both engine revisions signed off again, and the top passed its global route stage without overflow (setup +6.3 ps, hold +20.0 ps on the flow's estimate); the run was stopped by hand in the top's detailed route after two passes (37,214 and 9,427 violations, as in the eleventh pass), 4 h 39 min after it started, and is to be resumed in the same clone.
At the clock tree stage the shift mode timed every register, the dispatcher's scan inputs behind clock gates among them, and met setup and hold on placement parasitics, and the reset bound, which now runs on through the synchronizers' clear and set arcs, had 24.4 ps left.
Nothing of the twelfth pass is judged yet, so the top's figures below and in the table are those of the eleventh pass.

The latest judged pass of the top is its eleventh (variant `top14`, `runs/cluster/route_top11.rst`), on the RTL before the dispatcher's change.
It keeps the tenth pass's placement and clock tree and runs the global route stage and every later stage again.
The global route stage now releases the pass-through nets over its slew target to its slew repair where the repair can buffer them on rows (the end segments), gives a split clock leaf's far group of registers its own buffer fed by a repeater, and the A0 VT ECO estimates the skew through the hierarchy and may balance the engines' clock buffers (it made no move in this pass, its estimate being 80.8 ps).
Its detailed route converged with no marker in eight passes (56.5 min on 15 threads).
`signoff run signoff/pf_cluster.toml -D variant=top14 --record` (54.3 min on 8 threads) ended `SIGNOFF OPEN` with 26 checks passed: every miss is on the pending list.
Routing, lvs (no short), the drc rules other than M4.W.3, setup at SS (+4.2 ps), hold at FF (+7.5 ps), the clock pins (36.6 ps worst at TT, where the tenth pass had 8 pins at 69.4 ps), the output budgets, port skew and the static drop pass, and the run recorded the top's figures in `runs/signoff.csv`.
Still open, in `signoff/pending`:
- 19 pins over 160 ps at SS (33 in the tenth pass): 17 pass-through repeater inputs on the 14 hops that the global route stage's extra rounds leave in the halo strips beside the spine (worst 276.1 ps), and two repair buffers' inputs, the worst a payload input's buffer that the stage's legalization drew off an engine into the far channel (335.1 ps);
- the M4.W.3 markers inside the engines' SRAM black boxes, a tool row (`make checks-cluster-nested` stands in).

In `make signoff` the top's first finish is fill and extraction only (`signoff-cluster-extract`), the finish reports after the A0 and B0 VT ECOs leave out the flow's drop analysis and metrics, which nothing after them reads (`FINISH_REPORT_LIGHT=1`; sign-off analyses the drop itself), and the final reports and the B0 views run in the report lanes beside the sign-offs.
After the B0 sign-off, the nested black-box check runs on B0's own DRC markers (`checks-cluster-b0-nested`).

Earlier passes, each with its record in `runs/cluster/`: the tenth (`top13`) placed the hops by the global router's routing cells and routed the clock tree that this pass keeps; the ninth (`top11`) first routed without a marker, on the eighth pass's clock tree; the eighth (`top10`) first met setup and hold at sign-off after the threshold-voltage ECO but left 26 router markers; the seventh (`top9`) took the pass-through bus out of the spine, over the engines; the sixth (`top8`) was the last built whole by `make signoff` in a fresh clone (`runs/make_signoff.rst`); the fifth (`top7s`) first met the static drop.
The closure ECO (`make cluster-eco`) and the reroute stage (`make cluster-reroute`) route on the routed database; neither is part of `make signoff` (their trials left 3,046 markers on the fourth pass and 17,769 violations after one pass on the eighth).

The function checks pass at the top on the current RTL: twelve bench runs with 8000 bytes per 1000 cycles, `+test=stop` among them (engines stopped across four handshakes and behind a header that waits for its tag), coverage 100% of lines and 97.9% of branches, and 30 of 30 mutants caught (`signoff run signoff/pf_cluster.toml --only design,bench,coverage,mutants`); the gate-level runs (22 of 22) are the eleventh pass's, on the RTL before the dispatcher's change.
The project's own checks (`make checks-engine checks-cluster`) pass on the engine, and on the eleventh pass of the top every one passes in A0 and in B0: scan shift, control X, flat timing, clock skew through the hierarchy (80.6 ps at SS, 103.1 ps in the tenth pass), cell targets, B0 count (0.27%), the nested black-box check and the B0 change list (`runs/checks.rst`).

Revision B0: the engine's B0 signs off (`signoff run signoff/pf_engine_b0.toml`, 28 passed; `runs/engine/b0_eco.rst`, change list `runs/engine/b0_changes.rst`).
The top's B0 on the eleventh pass is made by threshold-voltage swaps alone (`make cluster-b0-vt CLUSTER_B0_VARIANT=top14`), 88 of 81,109 instances (0.11%), listed with their reasons in `runs/cluster/b0_changes.rst`; `signoff run signoff/pf_cluster_b0.toml -D variant=top14 --record` (60.3 min) ended `SIGNOFF OPEN` with 27 checks passed: the frozen check, setup (+4.2 ps), hold with 10 ps of uncertainty (+2.5 ps), the clock pins, routing and lvs pass, and still open, on the pending list, are 77 pins over 110 ps (163 in the tenth pass; 46 of them pass-through repeater inputs on hops and 17 end repeater inputs after a hop) and the M4.W.3 tool item. Those B0 constraints bound only the nets that a clock's data path reaches; the current ones hold the reset, `scan_en` and `test_mode` nets to 110 ps too, and no pass has been judged under them yet.
Hand-off views (GDS, LEF, Liberty for each corner, netlist, SPEF, SDC and routed database) are built for A0 by `make engine-views` and `make cluster-views FLOW_VARIANT=top14`, and for B0 by `make engine-b0-views` and `make cluster-b0-views CLUSTER_B0_VARIANT=top14`; `doc/integration.rst` describes what chip integration needs from them.
Release 1.0 is not made, since no revision of the top signs off.

**RTL freeze.**
The RTL is frozen at commit 0457d83.
A later RTL change needs a reason from a report, a review finding or a failing test, recorded with it.
Since freeze, two changes:
- the engine's simulation-only assertions check only after a reset of eight cycles or more (commit 209b134), because the top's gate-level runs, whose reset registers start at random, failed 0 of 22 on them; the synthesized engine netlist is unchanged;
- the dispatcher reserves a context on an engine in the cycle after a header's handshake, among the engines running when `hdr_ready` was decided, and keeps that engine busy until the flow's release (commit 2165688), because `+test=stop` failed on the old dispatcher with 143 errors: a header accepted just before `RUN_EN` was cleared, or waiting for its tag, held no context, so `STATUS` read idle, table writes were accepted, and the flow was walked on the new tables or never. The top was synthesized and laid out again for it (the twelfth pass).
At freeze the outlines are 82.62 x 174.96 um for the engine and 380.68 x 420.52 um for the top, derived in `doc/plan.rst` (section Floorplan).

## Using the repository

You need the tools of the `chip` machine: OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, OpenROAD, KLayout, Python 3 with pytest, and the `signoff` command, which is the project's sign-off.
Build output goes to `build/`, which you can make a link to a large disk.

| Command | What it does |
|---|---|
| `make ci` | the checks that run on every change (about 20 minutes on 8 threads in two lanes, the top's function checks beside the rest): model tests, bench, coverage and mutants at both levels, the engine through global placement with its floorplan and scan check, and the early constraint checks of both levels |
| `make engine-place` | engine synthesis, floorplan and global placement |
| `make engine-cts engine-grt engine-route engine-finish` | engine clock tree, routing and GDS |
| `make engine-views` | the engine's abstract LEF and Liberty views for the top |
| `make engine-b0-count` | instances that the B0 limits would touch in the routed engine |
| `make cluster-place` | top synthesis, floorplan and placement |
| `make cluster-cts cluster-grt cluster-route` | top clock tree and routing |
| `make cluster-finish cluster-eco-vt` | the top's final report and GDS, then the timing ECO by threshold-voltage swaps on the routed database, which reports and merges it again |
| `make cluster-reroute` | the router's last markers and the pass-through hops that left M6, routed again on the routed database; tried once, on the eighth pass (scripts of commit aeb6d98), not proven, and in neither `make signoff` nor CI |
| `make cluster-eco` | the older closure ECO that adds cells and routes them; last run on the fourth pass (commit 24a6601), and in neither `make signoff` nor CI |
| `make cluster-b0` | the buffering B0 ECO of the top; last run on the eighth pass (scripts of commit aeb6d98), stopped with router violations, and in neither `make signoff` nor CI |
| `make cluster-views engine-views` | hand-off views (GDS, LEF, Liberty for each corner, netlist, SPEF, SDC, routed database); `engine-b0-views` and `cluster-b0-views` for B0 |
| `make cluster-units-picture` | the unit picture of the routed top at the head of this file (`UNITS_VARIANT` picks the variant) |
| `make signoff` | both levels from a clean checkout to GDS, then the sign-off command at each level, the own checks, and revision B0 at each level (ECO, views, sign-off, own checks), with independent stages side by side (the top's B0 lane beside its A0 sign-off) and each stage's wall time in `build/signoff/times.log`; the top stops at `cluster-route` while router markers remain, as in its run from a fresh clone on the sixth pass (`runs/make_signoff.rst`), and after the top's finish its threshold-voltage ECO runs, while the older closure ECO is left out |
| `make checks-engine checks-cluster` | the project's own checks on the routed levels |
| `signoff run signoff/pf_engine.toml` | the whole sign-off of one level (`pf_cluster.toml` for the top) |

## Documents

- `doc/plan.rst`: the specification, with the floorplan, clocking and derivations
- `doc/interface.rst`: ports, registers and rules, as seen from outside
- `doc/engine_ports.rst`: the engine boundary
- `doc/design_review.rst`: review findings and the tests that cover them
- `doc/integration.rst`: what chip integration needs to place, feed, clock and connect the cluster
- `runs/`: run records, with one table of every run at both levels in `runs/runs.rst`
