# Blenny-PF prefilter cluster

`pf_cluster` is the fast-pattern prefilter of an intrusion prevention processor.
Headers and reassembled payload enter on its north edge, eight hardened DFA engines (`pf_engine`) walk the payload one byte per cycle each against a compiled multi-string DFA, and candidate records (rule, flow, offset) leave on its south edge for downstream verification.
Software loads the tables over APB, and a 528-bit packet store bus passes through the cluster from west to east.
The design is SystemVerilog, built in the ASAP7 kit with OpenROAD-flow-scripts and the project's own Tcl stages.

![Routed top by unit](runs/cluster/pf_cluster_units.png)

The routed `pf_cluster` of the twelfth pass (variant `top15`, 380.68 x 420.52 um, detailed routing without a marker), drawn from its database by `flow/cluster/picture_floorplan.py` (`make cluster-units-picture UNITS_VARIANT=top15`).
The engines are light grey with their nine SRAMs each in dark grey, the north row placed R0 and the south row MX so that every engine's pins face the spine.
In the spine the APB block is purple, the header unit green, the dispatcher blue and the collector orange, and the two pass-through register columns at the spine's ends are black, as are the pass-through bus's repeaters in the three channels between the engine columns (one per bit in each channel at the bit's height, and those of the end segments nearer the spine), whose wires run over the engines.
The dispatcher's head logic stands in its own fence at the spine's centre (68.6 um wide), between the header unit and the west tables on one side and the collector and the east tables on the other.
The top's other cells (clock tree, repair buffers, reset synchronizers) are mid grey, and the power grid is left out.

## Targets and results

Revision A0 is measured below, and the B0 column holds the engine's B0, signed off on the tree of commit 4afd011 (`runs/engine/b0_eco.rst`) and again in `make signoff` (`runs/make_signoff.rst`), and the top's B0 on the twelfth pass, by threshold-voltage swaps, from its B0 sign-off (`runs/cluster/route_top12.rst`; not signed off).
Engine figures come from its sign-off on the tree of commit d785831 (`runs/signoff.csv`), which passed again under the re-divided drop share (0.3%) and the outline goal on the tree of commit 89b99a3, and again, with the same figures, in `make signoff` from a fresh clone.
Top figures come from the twelfth pass (variant `top15`): `make signoff` from a fresh clone on the current RTL and constraints, its sign-off and the project's own checks (`runs/cluster/route_top12.rst`, `runs/make_signoff.rst`); every row of the top's column comes from it.

| Target | Limit | Engine, A0 | Top, A0 | B0 | Run |
|---|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 943 ps | +34.4 ps | +8.9 ps (after the threshold-voltage ECO; -6.2 ps before it, on the flow's extraction) | +34.4 ps (engine); +8.9 ps (top) | `runs/signoff.csv`, `runs/cluster/route_top12.rst`, `runs/engine/b0_eco.rst` |
| Hold at FF | 0 ps with 5 ps uncertainty (A0), 10 ps (B0) | +10.1 ps | +11.1 ps | +5.9 ps with 10 ps (engine); +6.1 ps with 10 ps (top) | `runs/signoff.csv`, `runs/cluster/route_top12.rst`, `runs/engine/b0_eco.rst` |
| Router markers, shorts, drc rules | none | none | none, no short; drc: M4.W.3 inside the engines' SRAM black boxes, see status | as A0 | `runs/cluster/route_top12.rst` |
| Data-net max transition | 160 ps (A0), 110 ps (B0) | passes, no net over 110 ps | **missed**: 28 pins over 160 ps at SS (27 at TT and FF), worst 265.7 ps: 27 pass-through repeater inputs and one repair buffer's input (176.5 ps); outputs under the limit | 105.2 ps worst (engine); **missed** (top): 91 pins over 110 ps at SS (78 at TT, 74 at FF), worst 265.7 ps, every net held to 110 ps, and no pin of the reset, `scan_en` or `test_mode` nets over it | `runs/engine/ir.rst`, `runs/cluster/route_top12.rst`, `runs/engine/b0_eco.rst` |
| Clock-pin transition at TT | 60 ps | passes | **missed**: 3 pins at 60.9 ps (the collector's split leaf), the rest at most 50.6 ps | as A0 (top, frozen clock tree) | `runs/cluster/route_top12.rst` |
| Clock skew through the hierarchy | 100 ps | 31 ps in the engine | 78.9 ps at SS, 59.8 ps at FF (own check) | 44.6 ps (engine, own check); 78.9 ps at SS (top, own check) | `runs/engine/slew_hold.rst`, `runs/cluster/route_top12.rst`, `runs/engine/b0_eco.rst` |
| Port register spread | 47.2 ps at SS | | 41.1 ps | | `runs/cluster/route_top12.rst` |
| Hold buffers | under 8% of cell area | 3.83% | 3.81% (7,167 cells) | 3.76% (engine); 3.81% (top) | `runs/cluster/route_top12.rst`, `runs/engine/b0_eco.rst` |
| SLVT share | at most 35% of cells | 7.99% | 5.00% | 8.05% (engine); 5.12% (top) | `runs/cluster/route_top12.rst`, `runs/engine/b0_eco.rst` |
| Engine starting utilization | 53% | 53.1% | | | `runs/engine/contexts.rst` |
| Cells | 22,000 engine and 17,000 top planned, at most 1.5 x 34,000 synthesized at the top | 18,116 synthesized | 45,433 synthesized (buffers and ties aside; 48,129 in all), 81,942 cells routed | | `runs/signoff.csv`, `runs/cluster/route_top12.rst` |
| Spine height | 55 um planned | | 60 um, global route without overflow | | `runs/cluster/route_top3.rst` |
| B0 instances touched | at most 3% per level | 31 of 22,154 (0.14%) | 142 of 81,950 (0.17%) | 7 of 22,154 added (0.03%, engine); 96 of 81,950 swapped (0.12%, top) | `runs/engine/ir.rst`, `runs/cluster/route_top12.rst`, `runs/engine/b0_eco.rst`, `runs/cluster/b0_changes.rst` |
| Static IR drop | 2% per rail, shared as 0.3% engine and 1.7% top | 0.24% | 1.61% VDD, 1.51% VSS, fed at the flip-chip bumps | 0.243% (engine) | `runs/engine/ir.rst`, `runs/cluster/route_top12.rst`, `runs/engine/b0_eco.rst` |
| Sustained walk rate | 8000 bytes per 1000 cycles | 8000 | 8000 | | `runs/signoff.csv`, `runs/bench.rst` |
| Coverage | 90% of lines and branches | 100% and 100% | 100% and 97.9% | | `runs/bench.rst` |
| Mutants | 26 of 30, and 14 of 20 in control logic | 27 of 30, 20 of 20 | 30 of 30, 20 of 20 | | `runs/bench.rst` |

SRAM timing and power rest on the kit's typical-only views, so every slack that passes through a macro, the power (51.4 mW an engine, 455.2 mW for the cluster) and the static drop are estimates.
Every run, with its stage, slack, overflow, router markers and area, is listed in `runs/runs.rst`.

## Status

**Not signed off.**
The engine signs off (`SIGNOFF PASS`, every check of `signoff run signoff/pf_engine.toml`), and `make signoff` in a fresh clone rebuilt it to the same recorded figures and signed both its revisions off again under the current constraints (`runs/make_signoff.rst`).
Its routed layout is 82.62 x 174.96 um, with its nine SRAM macros in two mirrored columns and a south row, and its pins on the south edge.

The top's current layout is the twelfth pass (variant `top15`, `runs/cluster/route_top12.rst`): the current RTL, in which the dispatcher reserves a context at a header's acceptance, under the current constraints (B0's 110 ps on every net, the reset bound through the synchronizers' clear arcs, shift modes that time every register).
`make signoff` built it from a fresh clone, from synthesis to both sign-offs, stopped once by hand in the detailed route and resumed in the same clone (`runs/make_signoff.rst`); the detailed route converged with no marker in twelve passes.
`signoff run signoff/pf_cluster.toml -D variant=top15` (in `make signoff`, 127 min on 6 threads) ended `SIGNOFF FAIL` with 25 checks passed.
Setup at SS (+8.9 ps after the threshold-voltage ECO), hold at FF (+11.1 ps), shift mode (setup +712.6 ps, hold +11.1 ps, every register timed), the reset bound (+114.3 ps from `rst_n`, through the synchronizer's clear), routing, lvs (no short), the drc rules other than M4.W.3, the output budgets, port skew, power, the static drop and the function and logic checks pass, and the run recorded the top's figures in `runs/signoff.csv` (with a separate `--only ... --record` run).
What is open, each now in `signoff/pending` with the pins that it accepts:
- 3 register clock pins at 60.9 ps against 60 ps at TT: the far group of the collector's split clock leaf, 88 um from its buffer. The A0 threshold-voltage ECO now gives such a leaf buffer its SLVT twin (`ECO_CLOCK_SLEW`), which a probe on this pass's sign-off database timed at 59.5 ps; no sign-off has judged that step yet;
- 28 pins over 160 ps at SS (27 at TT and FF): 27 pass-through repeater inputs on long hops (worst 265.7 ps) and one repair buffer's input (176.5 ps); the sign-off failed these at TT and FF because the pending list then named only the SS items;
- the M4.W.3 markers inside the engines' SRAM black boxes, a tool row: tried again with this version of the sign-off command, it still draws no black box inside a hardened engine (5,271 markers); `make checks-cluster-nested` stands in and passes on this pass's markers, in A0 and in B0.
The sign-off's record item failed only because its pending row, read at the run's start, was made stale by the separate record run during it; the row is gone.

In `make signoff` the top's first finish is fill and extraction only (`signoff-cluster-extract`), the finish reports after the A0 and B0 VT ECOs leave out the flow's drop analysis and metrics, which nothing after them reads (`FINISH_REPORT_LIGHT=1`; sign-off analyses the drop itself), and the final reports and the B0 views run in the report lanes beside the sign-offs.
After the B0 sign-off, the nested black-box check runs on B0's own DRC markers (`checks-cluster-b0-nested`).

Earlier passes, each with its record in `runs/cluster/`: the eleventh (`top14`) ended `SIGNOFF OPEN` on the RTL before the dispatcher's change and the constraints before the current ones; the tenth (`top13`) placed the hops by the global router's routing cells; the ninth (`top11`) first routed without a marker; the eighth (`top10`) first met setup and hold at sign-off after the threshold-voltage ECO but left 26 router markers; the seventh (`top9`) took the pass-through bus out of the spine, over the engines; the sixth (`top8`) was built whole by `make signoff` in a fresh clone; the fifth (`top7s`) first met the static drop.
The closure ECO (`make cluster-eco`) and the reroute stage (`make cluster-reroute`) route on the routed database; neither is part of `make signoff` (their trials left 3,046 markers on the fourth pass and 17,769 violations after one pass on the eighth).

The function checks pass at the top on the current RTL: twelve bench runs with 8000 bytes per 1000 cycles, `+test=stop` among them (engines stopped across four handshakes and behind a header that waits for its tag), coverage 100% of lines and 97.9% of branches, 30 of 30 mutants caught, and the gate-level runs on the twelfth pass's netlists (all passed in its sign-off).
The project's own checks (`make checks-engine checks-cluster`) pass on the engine, and on the twelfth pass of the top every one passes in A0 and in B0: scan shift (39,805 flops on 9 chains), control X, flat timing, clock skew through the hierarchy (78.9 ps at SS), cell targets, B0 count (0.17%), the nested black-box check and the B0 change list (`runs/cluster/route_top12.rst`).

Revision B0: the engine's B0 signs off (`signoff run signoff/pf_engine_b0.toml`, 29 passed in `make signoff`; `runs/engine/b0_eco.rst`, change list `runs/engine/b0_changes.rst`).
The top's B0 on the twelfth pass is made by threshold-voltage swaps alone (`make cluster-b0-vt CLUSTER_B0_VARIANT=top15`), 96 of 81,950 instances (0.12%), listed with their reasons in `runs/cluster/b0_changes.rst`; `signoff run signoff/pf_cluster_b0.toml -D variant=top15` (in `make signoff`, beside the A0 sign-off) ended `SIGNOFF FAIL` with 26 checks passed: the frozen check, setup (+8.9 ps), hold with 10 ps of uncertainty (+6.1 ps), routing, lvs, power and the drop pass; the same three clock pins fail at TT (the clock tree is A0's, frozen), and the slew items with every net now held to 110 ps (91 pins over at SS, 78 at TT, 74 at FF; none of them on the reset, `scan_en` or `test_mode` nets) failed at TT and FF, which the pending list then did not name; it now names them, with the M4.W.3 tool item, whose nested check passes on B0's own markers.
Hand-off views (GDS, LEF, Liberty for each corner, netlist, SPEF, SDC and routed database) are built for A0 by `make engine-views` and `make cluster-views FLOW_VARIANT=top15`, and for B0 by `make engine-b0-views` and `make cluster-b0-views CLUSTER_B0_VARIANT=top15`, all of which `make signoff` ran; `doc/integration.rst` describes what chip integration needs from them.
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
