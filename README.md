# Blenny-PF prefilter cluster

`pf_cluster` is the fast-pattern prefilter of an intrusion prevention processor.
Headers and reassembled payload enter on its north edge, eight hardened DFA engines (`pf_engine`) walk the payload one byte per cycle each against a compiled multi-string DFA, and candidate records (rule, flow, offset) leave on its south edge for downstream verification.
Software loads the tables over APB, and a 528-bit packet store bus passes through the cluster from west to east.
The design is SystemVerilog, built in the ASAP7 kit with OpenROAD-flow-scripts and the project's own Tcl stages.

![Routed top by unit](runs/cluster/pf_cluster_units.png)

The routed `pf_cluster` of the ninth pass (variant `top11`, 380.68 x 420.52 um, detailed routing without a marker), drawn from its database by `flow/cluster/picture_floorplan.py` (`make cluster-units-picture UNITS_VARIANT=top11`).
The engines are light grey with their nine SRAMs each in dark grey, the north row placed R0 and the south row MX so that every engine's pins face the spine.
In the spine the APB block is purple, the header unit green, the dispatcher blue and the collector orange, and the two pass-through register columns at the spine's ends are black, as are the pass-through bus's repeaters in the three channels between the engine columns (one per bit in each channel at the bit's height, and those of the end segments nearer the spine), whose wires run over the engines.
The dispatcher's head logic stands in its own fence at the spine's centre (68.6 um wide), between the header unit and the west tables on one side and the collector and the east tables on the other.
The top's other cells (clock tree, repair buffers, reset synchronizers) are mid grey, and the power grid is left out.

## Targets and results

Revision A0 is measured below, and the B0 column holds the engine's B0, signed off on the tree of commit 4afd011 (`runs/engine/b0_eco.rst`), and the top's B0 on the ninth pass, by threshold-voltage swaps, from its B0 sign-off (`runs/cluster/route_top9.rst`; not signed off).
Engine figures come from its sign-off on the tree of commit d785831 (`runs/signoff.csv`), which passed again under the re-divided drop share (0.3%) and the outline goal on the tree of commit 89b99a3.
Top figures come from the ninth pass (variant `top11`): its sign-off on the scripts of commit 4c62437 and the project's own checks (`runs/cluster/route_top9.rst`, `runs/checks.rst`), on the frozen RTL of commit 0457d83 and the eighth pass's placement and clock tree; every row of the top's column comes from it.

| Target | Limit | Engine, A0 | Top, A0 | B0 | Run |
|---|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 943 ps | +34.4 ps | +0.7 ps (after the threshold-voltage ECO; -8.4 ps before it, on the flow's extraction) | +34.4 ps (engine); +0.7 ps (top) | `runs/signoff.csv`, `runs/cluster/route_top9.rst`, `runs/engine/b0_eco.rst` |
| Hold at FF | 0 ps with 5 ps uncertainty (A0), 10 ps (B0) | +10.1 ps | +3.7 ps | +5.9 ps with 10 ps (engine); -1.3 ps on 1 endpoint (top) | `runs/signoff.csv`, `runs/cluster/route_top9.rst`, `runs/engine/b0_eco.rst` |
| Router markers, shorts, drc rules | none | none | none, no short; drc: see status | as A0 | `runs/cluster/route_top9.rst` |
| Data-net max transition | 160 ps (A0), 110 ps (B0) | passes, no net over 110 ps | 125 pins over 160 ps, worst 359.8 ps, 117 of them pass-through repeater inputs (hops through the spine's halo strips); outputs under the limit | 105.2 ps worst (engine); 276 pins over 110 ps, worst 359.8 ps (top) | `runs/engine/ir.rst`, `runs/cluster/route_top9.rst`, `runs/engine/b0_eco.rst` |
| Clock-pin transition at TT | 60 ps | passes | 19 of 12,973 pins at up to 75.3 ps (the collector's `cand_data` leaf) | as A0 (top) | `runs/cluster/route_top9.rst` |
| Clock skew through the hierarchy | 100 ps | 31 ps in the engine | 104.1 ps at SS, 71.6 ps at FF (own check fails by 4.1 ps; 99.7 ps in the eighth pass) | 44.6 ps (engine, own check) | `runs/engine/slew_hold.rst`, `runs/checks.rst`, `runs/engine/b0_eco.rst` |
| Hold buffers | under 8% of cell area | 3.83% | 2.74% (5,067 cells) | 3.76% (engine) | `runs/checks.rst`, `runs/engine/b0_eco.rst` |
| SLVT share | at most 35% of cells | 7.99% | 4.52% | 8.05% (engine) | `runs/checks.rst`, `runs/engine/b0_eco.rst` |
| Engine starting utilization | 53% | 53.1% | | | `runs/engine/contexts.rst` |
| Cells | 22,000 engine and 17,000 top planned, at most 1.5 x 34,000 synthesized at the top | 18,116 synthesized | 48,023 synthesized, 79,489 logic cells routed | | `runs/signoff.csv`, `runs/cluster/route_top9.rst` |
| Spine height | 55 um planned | | 60 um, global route without overflow | | `runs/cluster/route_top3.rst` |
| B0 instances touched | at most 3% per level | 31 of 22,154 (0.14%) | 837 of 79,497 (1.05%) | 7 of 22,154 added (0.03%, engine); 171 of 79,497 swapped (0.22%, top) | `runs/engine/ir.rst`, `runs/checks.rst`, `runs/engine/b0_eco.rst`, `runs/cluster/b0_changes.rst` |
| Static IR drop | 2% per rail, shared as 0.3% engine and 1.7% top | 0.24% | 1.61% VDD, 1.51% VSS, fed at the flip-chip bumps | 0.243% (engine) | `runs/engine/ir.rst`, `runs/cluster/route_top9.rst`, `runs/engine/b0_eco.rst` |
| Sustained walk rate | 8000 bytes per 1000 cycles | 8000 | 8000 | | `runs/signoff.csv`, `runs/bench.rst` |
| Coverage | 90% of lines and branches | 100% and 100% | 100% and 97.8% | | `runs/bench.rst` |
| Mutants | 26 of 30, and 14 of 20 in control logic | 27 of 30, 20 of 20 | 30 of 30, 20 of 20 | | `runs/bench.rst` |

SRAM timing and power rest on the kit's typical-only views, so every slack that passes through a macro, the power (51.4 mW an engine, 455.3 mW for the cluster) and the static drop are estimates.
Every run, with its stage, slack, overflow, router markers and area, is listed in `runs/runs.rst`.

## Status

**Not signed off.**
The engine signs off (`SIGNOFF PASS`, every check of `signoff run signoff/pf_engine.toml`).
Its routed layout is 82.62 x 174.96 um, with its nine SRAM macros in two mirrored columns and a south row, and its pins on the south edge.

The top's latest pass is its ninth (variant `top11`, `runs/cluster/route_top9.rst`).
It keeps the eighth pass's placement and clock tree and changes the global route stage only: a quarter of M6 is kept from the global router over the spine, where the supply stacks' pads, which the router does not see, cover 24.7% of the M6 tracks; M2 and M4 are taken away over the engines out to the die's edge; a clock leaf wider than 80 um is split in two; and the stage repairs slew to 110 ps and hold with 15 ps of margin, B0's limits.
Its detailed route converged with no marker in twelve passes (66 min; the eighth pass left 26 markers after sixteen passes in 95 min, all at the header unit's corner where the M6 pads had been overfilled).
`signoff run signoff/pf_cluster.toml -D variant=top11` (62.5 min on 6 threads) ended `SIGNOFF FAIL` with 23 checks passed, and its routing, lvs and drc failed only on the pending rows of the eighth pass's markers and shorts, under which nothing failed any more; with those rows removed, a run of only those three checks passed routing and lvs and left drc open on the M4.W.3 tool row alone.
Routing, lvs (no short) and the drc rules other than M4.W.3 are clean, and setup at SS (+0.7 ps), hold at FF (+3.7 ps), the output budgets and the static drop pass.
Still open, in `signoff/pending`:
- 125 pins over 160 ps at SS (50 in the eighth pass), 117 of them pass-through repeater inputs, worst 359.8 ps: the hops no longer take the engines' edge strip, but 54 of them (15 before) leave their M6 row and cross on M2 in the 2 um halo strips between the engines and the spine's rows, for a reason not yet found;
- 19 clock pins at up to 75.3 ps at typical (8 at 76.2 ps before): the leaf split cleared the collector's `out_engine_q` pins, but its copy hangs 47 um east on the parent net, and the `cand_data` leaf next to it got slower;
- the M4.W.3 markers inside the engines' SRAM black boxes, a tool row (`make checks-cluster-nested` stands in), and the top's row in `runs/signoff.csv`.

`make signoff` from a clean checkout was not run on the ninth pass's scripts; from its stage times (global route 87 min, of which 32 min is the slew repair to 110 ps, detailed route 66 min, sign-off 63 min, the top's B0 beside it) it would take about 5.5 hours, near the 6 hour bar.

Earlier passes, each with its record in `runs/cluster/`: the eighth (`top10`) first met setup and hold at sign-off after the threshold-voltage ECO but left 26 router markers; the seventh (`top9`) took the pass-through bus out of the spine, over the engines; the sixth (`top8`) was the last built whole by `make signoff` in a fresh clone (`runs/make_signoff.rst`); the fifth (`top7s`) first met the static drop.
The closure ECO (`make cluster-eco`) and the reroute stage (`make cluster-reroute`) route on the routed database; neither is part of `make signoff` (their trials left 3,046 markers on the fourth pass and 17,769 violations after one pass on the eighth).

The function checks pass at the top (eleven bench runs with 8000 bytes per 1000 cycles, gate-level 22 of 22).
The project's own checks (`make checks-engine checks-cluster`) pass on the engine; on the ninth pass of the top the scan shift, control X, cell targets, B0 count (1.05%) and nested black-box check pass, and the flat timing (setup -4.1 ps at SS on two paths from `cand_ready` to the collector's output clock gate, where sign-off reads +0.7 ps) and the clock skew through the hierarchy (104.1 ps at SS against 100 ps) fail; on the top's B0 the flat timing fails by 2.1 ps of setup and 1.3 ps of hold and the skew by 3.9 ps (`runs/checks.rst`).

Revision B0: the engine's B0 signs off (`signoff run signoff/pf_engine_b0.toml`, 28 passed; `runs/engine/b0_eco.rst`, change list `runs/engine/b0_changes.rst`).
The top's B0 on the ninth pass is made by threshold-voltage swaps alone (`make cluster-b0-vt CLUSTER_B0_VARIANT=top11`), 171 of 79,497 instances (0.22%), listed with their reasons in `runs/cluster/b0_changes.rst`; `signoff run signoff/pf_cluster_b0.toml -D variant=top11` ended `SIGNOFF FAIL` with 25 checks passed (65.3 min; it ran before the top's B0 rows were added to `signoff/pending`, so its drc, slack, clocks and electrical misses show as failures): the frozen check (no cell, pin or clock-tree change), setup (+0.7 ps), routing and lvs pass, drc fails only on the M4.W.3 tool item, hold misses by 1.3 ps on one header scan input whose cells are RVT already, and 276 pins are over 110 ps, most of them the A0 hops.
Hand-off views (GDS, LEF, Liberty for each corner, netlist, SPEF, SDC and routed database) are built for A0 by `make engine-views` and `make cluster-views FLOW_VARIANT=top11`, and for B0 by `make engine-b0-views` and `make cluster-b0-views CLUSTER_B0_VARIANT=top11`, both built for the ninth pass; `doc/integration.rst` describes what chip integration needs from them (its port items and clock arrivals are still the eighth pass's).
Release 1.0 is not made, since no revision of the top signs off.

**RTL freeze.**
The RTL is frozen at commit 0457d83.
A later RTL change needs a reason from a report, a review finding or a failing test, recorded with it.
Since freeze, one change: the engine's simulation-only assertions check only after a reset of eight cycles or more (commit 209b134), because the top's gate-level runs, whose reset registers start at random, failed 0 of 22 on them. The synthesized engine netlist is unchanged, and the engine's sign-off passes again with it.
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
| `make cluster-reroute` | the router's last markers and the pass-through hops that left M6, routed again on the routed database (tried once, not proven) |
| `make cluster-eco` | the older closure ECO that adds cells and routes them (not in `make signoff`) |
| `make cluster-views engine-views` | hand-off views (GDS, LEF, Liberty for each corner, netlist, SPEF, SDC, routed database); `engine-b0-views` and `cluster-b0-views` for B0 |
| `make cluster-units-picture` | the unit picture of the routed top at the head of this file (`UNITS_VARIANT` picks the variant) |
| `make signoff` | both levels from a clean checkout to GDS, then the sign-off command at each level, the own checks, and revision B0 at each level (ECO, views, sign-off, own checks), with independent stages side by side and each stage's wall time in `build/signoff/times.log`; the top stops at `cluster-route` while router markers remain, as in its run from a fresh clone on the sixth pass (`runs/make_signoff.rst`), and after the top's finish its threshold-voltage ECO runs, while the older closure ECO is left out |
| `make checks-engine checks-cluster` | the project's own checks on the routed levels |
| `signoff run signoff/pf_engine.toml` | the whole sign-off of one level (`pf_cluster.toml` for the top) |

## Documents

- `doc/plan.rst`: the specification, with the floorplan, clocking and derivations
- `doc/interface.rst`: ports, registers and rules, as seen from outside
- `doc/engine_ports.rst`: the engine boundary
- `doc/design_review.rst`: review findings and the tests that cover them
- `doc/integration.rst`: what chip integration needs to place, feed, clock and connect the cluster
- `runs/`: run records, with one table of every run at both levels in `runs/runs.rst`
