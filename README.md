# Blenny-PF prefilter cluster

`pf_cluster` is the fast-pattern prefilter of an intrusion prevention processor.
Headers and reassembled payload enter on its north edge, eight hardened DFA engines (`pf_engine`) walk the payload one byte per cycle each against a compiled multi-string DFA, and candidate records (rule, flow, offset) leave on its south edge for downstream verification.
Software loads the tables over APB, and a 528-bit packet store bus passes through the cluster from west to east.
The design is SystemVerilog, built in the ASAP7 kit with OpenROAD-flow-scripts and the project's own Tcl stages.

![Routed top by unit](runs/cluster/pf_cluster_units.png)

The routed `pf_cluster` of the thirteenth pass (variant `top16`, 380.68 x 420.52 um, detailed routing without a marker), drawn from its database by `flow/cluster/picture_floorplan.py` (`make cluster-units-picture UNITS_VARIANT=top16`).
The engines are light grey with their nine SRAMs each in dark grey, the north row placed R0 and the south row MX so that every engine's pins face the spine.
In the spine the APB block is purple, the header unit green, the dispatcher blue and the collector orange, and the two pass-through register columns at the spine's ends are black, as are the pass-through bus's repeaters in the three channels between the engine columns (one per bit in each channel at the bit's height, and those of the end segments nearer the spine), whose wires run over the engines.
The dispatcher's head logic stands in its own fence at the spine's centre (68.6 um wide), between the header unit and the west tables on one side and the collector and the east tables on the other.
The top's other cells (clock tree, repair buffers, reset synchronizers) are mid grey, and the power grid is left out.

## Targets and results

Revision A0 is measured below, and the B0 column holds the engine's B0, signed off on the tree of commit 4afd011 (`runs/engine/b0_eco.rst`) and again in `make signoff` (`runs/make_signoff.rst`), and the top's B0 on the thirteenth pass, by threshold-voltage swaps, from its B0 sign-off (`runs/cluster/route_top13.rst`).
Engine figures come from its sign-off on the tree of commit d785831 (`runs/signoff.csv`), which passed again under the re-divided drop share (0.3%) and the outline goal on the tree of commit 89b99a3, and again, with the same figures, in `make signoff`.
Top figures come from the thirteenth pass (variant `top16`): its A0 and B0 sign-offs and the project's own checks in `make signoff` (`runs/cluster/route_top13.rst`, `runs/make_signoff.rst`); every row of the top's column comes from them.

| Target | Limit | Engine, A0 | Top, A0 | B0 | Run |
|---|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 943 ps | +34.4 ps | +6.1 ps (after the threshold-voltage ECO; -13.9 ps before it, on the flow's extraction) | +34.4 ps (engine); +6.1 ps (top) | `runs/signoff.csv`, `runs/cluster/route_top13.rst`, `runs/engine/b0_eco.rst` |
| Hold at FF | 0 ps with 5 ps uncertainty (A0), 10 ps (B0) | +10.1 ps | +12.1 ps | +5.9 ps with 10 ps (engine); +7.1 ps with 10 ps (top) | `runs/signoff.csv`, `runs/cluster/route_top13.rst`, `runs/engine/b0_eco.rst` |
| Router markers, shorts, drc rules | none | none | none, no short; drc: M4.W.3 inside the engines' SRAM black boxes, see status | as A0 | `runs/cluster/route_top13.rst` |
| Data-net max transition | 160 ps (A0), 110 ps (B0) | passes, no net over 110 ps | passes: no pin over 160 ps at any corner, worst 140.3 ps at SS (a header net) | 105.2 ps worst (engine); **missed** (top): 53 pins over 110 ps at SS (38 at TT, 36 at FF), worst 136.3 ps (a header net), against 91 in the twelfth pass and 77 in the eleventh; 6 of them at SS (5 at TT, 6 at FF) are on the `scan_en` tree | `runs/engine/ir.rst`, `runs/cluster/route_top13.rst`, `runs/engine/b0_eco.rst` |
| Clock-pin transition at TT | 60 ps | passes | passes: 55.4 ps worst | as A0 (top, frozen clock tree) | `runs/cluster/route_top13.rst` |
| Clock skew through the hierarchy | 100 ps | 31 ps in the engine | 79.5 ps at SS, 59.5 ps at FF (own check) | 44.6 ps (engine, own check); 79.5 ps at SS (top, own check) | `runs/engine/slew_hold.rst`, `runs/cluster/route_top13.rst`, `runs/engine/b0_eco.rst` |
| Port register spread | 47.2 ps at SS | | 42.5 ps | | `runs/cluster/route_top13.rst` |
| Hold buffers | under 8% of cell area | 3.83% | 3.85% (7,246 cells) | 3.76% (engine); 3.85% (top) | `runs/cluster/route_top13.rst`, `runs/engine/b0_eco.rst` |
| SLVT share | at most 35% of cells | 7.99% | 5.05% | 8.05% (engine); 5.12% (top) | `runs/cluster/route_top13.rst`, `runs/engine/b0_eco.rst` |
| Engine starting utilization | 53% | 53.1% | | | `runs/engine/contexts.rst` |
| Cells | 22,000 engine and 17,000 top planned, at most 1.5 x 34,000 synthesized at the top | 18,116 synthesized | 45,433 synthesized (buffers and ties aside; 48,129 in all), 82,066 cells routed | | `runs/signoff.csv`, `runs/cluster/route_top13.rst` |
| Spine height | 55 um planned | | 60 um, global route without overflow | | `runs/cluster/route_top3.rst` |
| B0 instances touched | at most 3% per level | 31 of 22,154 (0.14%) | 79 of 82,074 (0.10%) | 7 of 22,154 added (0.03%, engine); 57 of 82,074 swapped (0.07%, top) | `runs/engine/ir.rst`, `runs/cluster/route_top13.rst`, `runs/engine/b0_eco.rst`, `runs/cluster/b0_changes.rst` |
| Static IR drop | 2% per rail, shared as 0.3% engine and 1.7% top | 0.24% | 1.61% VDD, 1.51% VSS, fed at the flip-chip bumps | 0.243% (engine); 1.61% VDD, 1.51% VSS (top) | `runs/engine/ir.rst`, `runs/cluster/route_top13.rst`, `runs/engine/b0_eco.rst` |
| Sustained walk rate | 8000 bytes per 1000 cycles | 8000 | 8000 | | `runs/signoff.csv`, `runs/bench.rst` |
| Coverage | 90% of lines and branches | 100% and 100% | 100% and 97.9% | | `runs/bench.rst` |
| Mutants | 26 of 30, and 14 of 20 in control logic | 27 of 30, 20 of 20 | 30 of 30, 20 of 20 | | `runs/bench.rst` |

SRAM timing and power rest on the kit's typical-only views, so every slack that passes through a macro, the power (51.4 mW an engine, 455.1 mW for the cluster in the thirteenth pass's A0 sign-off) and the static drop are estimates.
Every run, with its stage, slack, overflow, router markers and area, is listed in `runs/runs.rst`.

## Status

**Not signed off: revision A0 of the top ends `SIGNOFF OPEN` on a tool item alone, and B0 is open on the B0 data-net transition limit and the same tool item.**
The engine signs off (`SIGNOFF PASS`, every check of `signoff run signoff/pf_engine.toml`), and `make signoff` in the clean clone rebuilt it to the same recorded figures and signed both its revisions off again under the current constraints (`SIGNOFF PASS pf_engine: 28 passed`, `SIGNOFF PASS pf_engine_b0: 29 passed`; `runs/make_signoff.rst`).
Its routed layout is 82.62 x 174.96 um, with its nine SRAM macros in two mirrored columns and a south row, and its pins on the south edge.

The top's current layout is the thirteenth pass (variant `top16`, `runs/cluster/route_top13.rst`): the current RTL, in which the dispatcher reserves a context at a header's acceptance, under the current constraints, routed again from the twelfth pass's clock tree with three route-stage changes: the clock leaf step gives every far group of a split leaf more than 40 um from its buffer a buffer of its own, whatever its number of sinks; pass-through hops that the global route leaves off their rows get straight guides along a row with free M6; and clock nets with long M2 runs get them on M4.
Its stages were built by the make targets of `make signoff` in one clean clone: synthesis to clock tree by the twelfth pass's `make signoff` (same inputs), the global route by `make cluster-grt`, the detailed route, extraction and threshold-voltage ECO by the `signoff-cluster-flow` stage, and then `make signoff` (commit f7aa08c), which found those up to date and ran every sign-off, own check and B0 stage (`runs/make_signoff.rst`).
`make signoff` from an empty build folder was not run for this pass: on this machine it takes about 9.5 hours.

`signoff run signoff/pf_cluster.toml -D variant=top16` (in `make signoff`, 121 min on 6 threads) ended `SIGNOFF OPEN pf_cluster (not signed off): 28 passed; open: drc`.
Setup at SS (+6.1 ps after the threshold-voltage ECO), hold at FF (+12.1 ps), shift mode (setup +709.9 ps, hold +12.1 ps, every register timed), the reset bound (+111.4 ps from `rst_n`, through the synchronizers' clears), the clock pins (55.4 ps at TT, against 60 ps), every data pin under 160 ps at every corner (worst 140.3 ps at SS), routing, lvs (no short), the drc rules other than M4.W.3, the output budgets, port skew (42.5 ps), power (455.1 mW), the static drop, the record and the function and logic checks pass.
The one open item is the M4.W.3 markers inside the engines' SRAM black boxes, a tool row in `signoff/pending`: the command draws no black box inside a hardened engine (5,219 markers on this pass, tried again with version 1.6d); `make checks-cluster-nested` stands in and places every one of them on a supply pin of an SRAM inside an engine, in A0 and in B0.

Revision B0: the engine's B0 signs off (`runs/engine/b0_eco.rst`, change list `runs/engine/b0_changes.rst`).
The top's B0 on the thirteenth pass is made by threshold-voltage swaps alone (`make cluster-b0-vt CLUSTER_B0_VARIANT=top16`), 57 of 82,074 instances (0.07%), listed with their reasons in `runs/cluster/b0_changes.rst`.
`signoff run signoff/pf_cluster_b0.toml -D variant=top16` (in `make signoff`, beside the A0 sign-off, 117 min on 6 threads) ended `SIGNOFF OPEN pf_cluster_b0 (not signed off): 28 passed; open: drc, electrical`: the frozen check, setup (+6.1 ps), hold with 10 ps of uncertainty (+7.1 ps), shift mode, the clock pins (the clock tree is A0's), routing, lvs, power (455.1 mW), the drop and the record pass, and the two open checks are in `signoff/pending`: the M4.W.3 tool item, and the transition limit of 110 ps on every net, which 53 pins miss at SS (38 at TT, 36 at FF), worst 136.3 ps. At SS they are 12 inputs of one header net whose routed tree hangs its far sinks 2.9 kOhm from the driver, 6 pins of the `scan_en` tree (the inputs of five repair buffers on one net, up to 126.1 ps, and the SE pin of a dispatcher clock gate, 111.3 ps), two repair buffer inputs on dispatcher nets, a collector input, 28 pass-through repeater inputs and 4 pass-through register D pins; no pin of the reset or `test_mode` nets is over. The twelfth pass's B0 had no `scan_en` pin over 110 ps. Every driver but that of the clock gate's SE pin is SLVT already, so the swaps that make B0 have nothing left for them; adding or sizing buffers needs a routed ECO, which the buffering B0 ECO could not route when last run (`runs/cluster/route_top13.rst`, section *Revision B0 slew*).
Hand-off views (GDS, LEF, Liberty for each corner, netlist, SPEF, SDC and routed database) are built for A0 by `make engine-views` and `make cluster-views FLOW_VARIANT=top16`, and for B0 by `make engine-b0-views` and `make cluster-b0-views CLUSTER_B0_VARIANT=top16`, all of which `make signoff` ran; `doc/integration.rst` describes what chip integration needs from them.
Release 1.0 is not made, since no revision of the top signs off.

The function checks pass at the top on the current RTL: twelve bench runs with 8000 bytes per 1000 cycles, `+test=stop` among them (engines stopped across four handshakes and behind a header that waits for its tag), coverage 100% of lines and 97.9% of branches, 30 of 30 mutants caught, and the gate-level runs on the synthesized and final netlists (all passed in the thirteenth pass's A0 sign-off).
The project's own checks (`make checks-engine checks-cluster`) pass on the engine, and on the thirteenth pass of the top every one passes in A0 and in B0: scan shift (39,805 flops on 9 chains), control X, flat timing, clock skew through the hierarchy (79.5 ps at SS), cell targets, B0 count (0.10%), the nested black-box check and the B0 change list (`runs/checks.rst`).

In `make signoff` the top's fill and extraction (`signoff-cluster-extract`) and its threshold-voltage ECO run only when the routed database is newer than the ECO's list of swaps, the finish reports after the A0 and B0 VT ECOs leave out the flow's drop analysis and metrics, which nothing after them reads (`FINISH_REPORT_LIGHT=1`; sign-off analyses the drop itself), and the final reports and the B0 views run in the report lanes beside the sign-offs.
The engine's B0 ECO and B0 sign-off start once the engine's flow is done, so the top's B0 ECO starts once the B0 engine's views exist and its B0 sign-off once the B0 engine's run has ended.
After each sign-off, the nested black-box check runs on that sign-off's own DRC markers (`checks-cluster-nested`, `checks-cluster-b0-nested`).

Scripts that this layout no longer needs stay in the tree, outside `make signoff` and CI, each with the commit at which it last ran:
- the clock-pin step of the A0 threshold-voltage ECO (`ECO_CLOCK_SLEW`, off by default), which gives a clock buffer that drives a register clock pin over the limit its SLVT twin; run at commit 04ab986 on a copy of the twelfth pass's routed top;
- the closure ECO (`make cluster-eco`), run at commit 24a6601 on the fourth pass, which left 3,046 markers;
- the reroute stage (`make cluster-reroute`), run with the scripts of commit aeb6d98 on the eighth pass, which read 17,769 router violations after one pass;
- the buffering B0 ECO of the top (`make cluster-b0`), run with the scripts of commit aeb6d98 on the eighth pass, which freed 2,992 nets and read 18,206 router violations in its first pass.

Earlier passes, each with its record in `runs/cluster/`: the twelfth (`top15`) ended `SIGNOFF FAIL` on three register clock pins at 60.9 ps and on pass-through slew; the eleventh (`top14`) ended `SIGNOFF OPEN` on the RTL before the dispatcher's change; the tenth (`top13`) placed the hops by the global router's routing cells; the ninth (`top11`) first routed without a marker; the eighth (`top10`) first met setup and hold at sign-off after the threshold-voltage ECO; the seventh (`top9`) took the pass-through bus out of the spine, over the engines; the sixth (`top8`) was built whole by `make signoff` in a fresh clone; the fifth (`top7s`) first met the static drop.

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
