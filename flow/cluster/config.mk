# Cluster top level, ORFS settings

export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export CLUSTER_FLOW = $(PROJECT_ROOT)/flow/cluster

export DESIGN_NAME = pf_cluster
export DESIGN_NICKNAME = pf_cluster
export PLATFORM = asap7

# Sources and views
# The engine is read as a hard block from its abstract and timing views, never from its RTL. Without the views (a
# clean checkout, as in CI) only synthesis can run: the engine's module header, which the Makefile copies out, is
# then kept as a black box, so the top's netlist is the same apart from the engine's timing.
# RTL_DIR may point at a snapshot of a commit (git archive), so that uncommitted sources stay out of a run.
RTL_DIR ?= $(PROJECT_ROOT)/rtl
TOP_RTL ?= $(addprefix $(RTL_DIR)/lib/,pf_sync.sv pf_clock_gate.sv) $(sort $(wildcard $(RTL_DIR)/top/*.sv))
ENGINE_VIEWS ?= $(PROJECT_ROOT)/build/engine/views
export SYNTH_HDL_FRONTEND = slang
# The flow's SDC leaves scan_en and test_mode free, so that the scan enable is buffered and shift paths get hold
# repair. Sign-off's modes hold them by case analysis.
export SDC_FILE = $(PROJECT_ROOT)/constraints/pf_cluster_flow.sdc
export CLUSTER_SDC = $(SDC_FILE)
ifneq ($(wildcard $(ENGINE_VIEWS)/pf_engine_slow.lib),)
export VERILOG_FILES = $(RTL_DIR)/lib/pf_pkg.sv $(TOP_RTL)
export ADDITIONAL_LEFS = $(ENGINE_VIEWS)/pf_engine.lef
export ADDITIONAL_LIBS = $(ENGINE_VIEWS)/pf_engine_slow.lib
else
export VERILOG_FILES = $(RTL_DIR)/lib/pf_pkg.sv $(TOP_RTL) $(WORK_HOME)/engine_ports.sv
export SYNTH_BLACKBOXES = pf_engine
endif

# Corners: synthesis at the slow corner, repair at slow and fast
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(wildcard $(ENGINE_VIEWS)/pf_engine_slow.lib)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(wildcard $(ENGINE_VIEWS)/pf_engine_fast.lib)
# RVT comes first, so flops and clock buffers stay RVT. With SLVT allowed the placed top went from -139 ps to met
# at 6.4% SLVT, against the 35% limit.
export ASAP7_USE_VT = RVT LVT SLVT

# Synthesis
# Unit boundaries are kept so that the placement stages can find each unit by its instance name.
export SYNTH_HIERARCHICAL = 1
export ABC_CLOCK_PERIOD_IN_PS = 943
# Leave adders to ABC. The platform's map builds every sum from FAx1 and HAxp5 cells, which are slow at SS.
export ADDER_MAP_FILE =

# Outline: two rows of four engines about the spine, with a margin to the die edge
# The engine's size is read from its abstract, or taken from the plan while there is none. The core is made 0.2 um
# wider and 0.6 um taller than the engine array, because the floorplan shrinks it to whole sites and rows. The
# engines then sit flush with its edges.
ENGINE_LEF_SIZE := $(shell awk '$$1 == "SIZE" { print $$2, $$4; exit }' $(ENGINE_VIEWS)/pf_engine.lef 2>/dev/null)
export ENGINE_SIZE ?= $(or $(ENGINE_LEF_SIZE),85.05 174.96)
export CHANNEL_WIDTH = 12
# The spine was planned at 55 um. With the gain trees and repair, the centre units placed at 71 to 80% density there
# and global routing kept 1,140 congested edges, all horizontal, so it is 60 um.
export SPINE_HEIGHT ?= 60
export EDGE_MARGIN = 7 5
CORE_WIDTH := $(shell awk 'BEGIN { split("$(ENGINE_SIZE)", e, " "); print 4 * e[1] + 3 * $(CHANNEL_WIDTH) + 0.2 }')
CORE_HEIGHT := $(shell awk 'BEGIN { split("$(ENGINE_SIZE)", e, " "); print 2 * e[2] + $(SPINE_HEIGHT) + 0.6 }')
export CORE_AREA := $(EDGE_MARGIN) $(shell awk 'BEGIN { split("$(EDGE_MARGIN)", m, " "); print m[1] + $(CORE_WIDTH), m[2] + $(CORE_HEIGHT) }')
export DIE_AREA := 0 0 $(shell awk 'BEGIN { split("$(EDGE_MARGIN)", m, " "); print 2 * m[1] + $(CORE_WIDTH), 2 * m[2] + $(CORE_HEIGHT) }')

# Floorplan stages
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(CLUSTER_FLOW)/engines.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export IO_CONSTRAINTS = $(CLUSTER_FLOW)/pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7

# Taps
# The engine's taps are the LVT ones, since LVT comes first there. The top uses the same, so that one tap master
# serves the whole merged layout.
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_L

# Power grid
export PDN_TCL = $(CLUSTER_FLOW)/pdn.tcl
export BUMP_PITCH = 50
# Mesh over the engines (pdn.tcl): strap width and the pitch of each VDD and VSS pair on M6 and M7
export ENGINE_MESH_WIDTH ?= 0.544
export ENGINE_MESH_M6_PITCH ?= 3.2
export ENGINE_MESH_M7_PITCH ?= 1.8

# Placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(CLUSTER_FLOW)/spine.tcl
export PLACE_DENSITY = 0.50
# The pass-through bus runs over the engines on M6, with one repeater of this cell a bit in each channel between
# the engine columns (passthru.tcl, sourced by spine.tcl)
export PASSTHRU_REPEATER_CELL = BUFx12f_ASAP7_75t_R
# The first stage's launch inverter, FIRM beside its flop (spine.tcl)
export PASSTHRU_LAUNCH_CELL = INVx6_ASAP7_75t_R
# Rows for the hops: the row's middle this far (um) from the M6 straps over the engines, and the rows this far from
# the spine's rows and from the core's outer edge; end segments get repeaters every PASSTHRU_SEGMENT um at most
export PASSTHRU_STRAP_CLEARANCE = 0.2
export PASSTHRU_SPINE_MARGIN = 12
export PASSTHRU_OUTER_MARGIN = 3
export PASSTHRU_SEGMENT = 100
# Hop slots (passthru.tcl): the global router's routing cell height (um; 570 dbu in the ninth pass's grid, from the
# die's origin), the bits a routing cell may take at most, the M6 track centres' clearance from a strap (um), and
# the free tracks of each cell left to other nets. Read from a global route of the ninth pass's placement with the
# hops left out, the router saw at most 4 free M6 tracks in any routing cell over the engines (of 9), and its free
# tracks came within one of the tracks counted here at a clearance of 0.3 um less three. With these values the
# sides get 316 and 318 slots for their 264 bits each; at two bits a cell, 222.
export PASSTHRU_GCELL = 0.57
export PASSTHRU_GCELL_BITS = 3
export PASSTHRU_TRACK_CLEARANCE = 0.3
export PASSTHRU_GCELL_RESERVE = 3
# The head fence holds the dispatcher's head_ok loop, which has many nets to the rest of the spine. At 0.45 (50 um)
# in the fifth pass it took 3,743 repair buffers on top of its 1,248 um2 of logic, and global routing overflowed
# at its east edge with the usual reserve for the detailed router, so it is sized at 0.33 (about 68 um).
export HEAD_DENSITY ?= 0.33
# With the engine's real views the placer diverged at the default step of 1.05 (GPL-0307, iteration 800, HPWL up
# 15% in ten iterations), so its step is capped lower.
export MAX_PLACE_STEP_COEF = 1.03
# The engines' pins sit at the middle of their spine edges, so those of engines 1, 2, 5 and 6 open into the centre
# fence. Repair buffers that timing-driven placement keeps join no fence and cannot be spread there (with the real
# views the overflow stalled at 0.33 with six times the wirelength), so its repairs are virtual only. Repair after
# placement adds them, and legalize.tcl puts them in their fence.
export GPL_KEEP_OVERFLOW = 0
# Stitch the scan chains once the cells have their places, then build fanout trees by gain, before repair buffers
# the nets for slew. BUFx2 and BUFx3 are kept out of both passes of the resize stage: with them the slew repair
# put a repeater every 10 um or so on the spine's long nets (2.5 fF and 23 ps of slew each), and without them the
# trial database had 16 buffers at most in a row on its worst paths instead of 28, and TNS fell from -124 to -90 ns.
# The stage's own set_dont_use comes after the hook and keeps this list, and later stages allow them again.
export PRE_RESIZE_TCL = $(CLUSTER_FLOW)/resize_pre.tcl
export RESIZE_DONT_USE = BUFx2_ASAP7* BUFx3_ASAP7*
# Repair setup once the cells have their places, then put the new buffers in their fences before legalization.
# Runs of four or more buffers on failing paths are removed ahead of each round of repair (repair_place.tcl). One
# round capped at 500 took 3.5 minutes on 2,108 failing endpoints.
export PRE_DETAIL_PLACE_TCL = $(CLUSTER_FLOW)/repair_place.tcl
export PLACE_REPAIR_ITERATIONS ?= 500
export PLACE_CHAIN_LENGTH ?= 4
export PLACE_REPAIR_ROUNDS ?= 2
# Repair buffers that the global placer leaves over an engine are up to 40 um from the nearest free row, and the
# placement optimizer after legalization ignores fences, so it is left out.
export DETAIL_PLACEMENT_ARGS = -max_displacement {50 50}
export ENABLE_DPO = 0
# Fences are sized on the synthesized area, and resize and repair add about a third to it in the spine
# (21,000 buffers, 3,100 um2), so 0.45 there ends near 0.6 once placed.
export UNIT_DENSITY = 0.45

# Clock tree
# BUFx12 with M5 wire estimates, as in the engine. The engines' clock pins are taken off for the build and hung on
# the register tree after it. Timing repair runs in the POST hook, once the port delays have been read again against
# the built tree.
export LAYER_PARASITICS_FILE = $(CLUSTER_FLOW)/parasitics.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
# Clock gates whose output net spans more than CLOCK_GATE_SPAN um (half perimeter) once the tree is built take
# CLOCK_GATE_STRONG (cts_post.tcl)
export CLOCK_GATE_SPAN = 15
export CLOCK_GATE_STRONG = ICGx4_ASAP7_75t_R
export PRE_CTS_TCL = $(CLUSTER_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(CLUSTER_FLOW)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_REPAIR_ITERATIONS ?= 100
# Clock nets shorter than this (um, bounding box half perimeter) lose the tree's double spacing, and each engine's clock buffer
# is measured on this many of the nearest tree nets, of which only those within ENGINE_TAP_SLEW ps of input slew
# at the slow corner count. At 60 ps the two west engines' taps through a repeater came to 61.5 ps and were
# refused, and those engines' registers then stood 77 and 51 ps after the top's; 80 ps at the slow corner on the
# placement's parasitics keeps about half of the 160 ps limit for the routed wire.
export CLOCK_NDR_SPAN = 60
export ENGINE_TAP_TRIALS = 6
export ENGINE_TAP_SLEW = 80

# Global route
# Congestion is not allowed: a route that still overflows after its rounds stops the stage, which then writes
# 5_1_grt-failed.odb and the overflow report, since the stage's incremental routes do not end on an overflowed
# route. Its repair works on the global route's parasitics: without it, candidate outputs reached 341 ps
# of slew and hold fell to -40 ps.
export PRE_GLOBAL_ROUTE_TCL = $(CLUSTER_FLOW)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(CLUSTER_FLOW)/grt_post.tcl
# Output nets longer than this get repeaters along the centre channel, ahead of global routing
# The stage's legalization after its repairs: the pass-through's segments from the last channel to the second stage
# took 347 repair buffers near the east channel's mouth in the seventh pass, and 21 found no site within the
# placer's default 27 um (DPL-0036)
export GRT_DETAIL_PLACEMENT_ARGS = -max_displacement {50 50}
export PORT_REPEATER_SPAN = 60
export PORT_REPEATER_CELL = BUFx4f_ASAP7_75t_R
# Clock leaf nets whose registers spread wider than this (um) are split in two ahead of global routing
# (clock_leaves.tcl); the eighth pass had one, of 109 um, and the next widest leaves spread 65 um at most
export CLOCK_LEAF_SPAN = 80
# A split leaf's far group whose middle lies more than CLOCK_LEAF_REPEAT um from the buffer, whatever its number of
# sinks, gets its copy at its middle, fed by a repeater beside the buffer (clock_leaves.tcl); in the tenth pass the
# collector's eight out_engine_q registers, 68 um away, reached 69.4 ps at TT on the copy's wire, and in the twelfth
# three of them, 88 um away, 60.9 ps
export CLOCK_LEAF_REPEAT = 40
# Engines whose clock pins arrive more than this (ps, slow corner) ahead of the latest engine's get one more buffer
# ahead of global routing (engine_trim.tcl); the ninth pass's pins spread over 46 ps at the clock tree stage and its
# engines' registers over 59 ps once routed, and the tenth pass's pins over 26.5 ps at the clock tree stage, where
# a buffer adds about 22 ps
export ENGINE_CLOCK_SPREAD = 20
# M2 and M4 are blocked along the engines' outer edges from this far (um) inside the engine's box out to the die's
# edge, which covers the 1.06 um strip that the engine's obstruction leaves free there (engine_lanes.tcl)
export ENGINE_EDGE_DEPTH = 1.5
# Share of M6 that the global router leaves free in the spine for the supply stacks' pads (spine_tracks.tcl)
export SPINE_M6_ADJUSTMENT = 0.25
# Extra hold margin in ps on ps_in to the pass-through's first stage, repaired after global routing
export PS_IN_HOLD_EXTRA ?= 20
export GLOBAL_ROUTE_ARGS = -congestion_iterations 20 -congestion_report_iter_step 5 -verbose
# The stage's setup repair takes every failing endpoint, against GRT_SETUP_MARGIN ps of margin (grt_pre.tcl). In the
# seventh pass it took the worst 5% only, and these were all paths from test_mode into the APB block (272 ps short,
# now bounded as the shift paths are); the head_ok registers, 5.7 ps short on the global route's parasitics, were
# 62.6 ps short once extracted after detailed routing, and were not repaired at all.
export TNS_END_PERCENT = 100
export GRT_SETUP_MARGIN ?= 30
# The stage's slew repair aims at 75 ps (32% under the flow constraints' 110 ps) and its hold repair at 20 ps of
# margin (grt_pre.tcl).
# The ninth pass repaired hold to 15 ps here and read +2.0 ps at the finish stage, +3.7 ps after the VT ECO, which
# left revision B0 (5 ps more hold uncertainty) 1.3 ps short on one scan input.
export GRT_SLEW_MARGIN ?= 32
export GRT_HOLD_MARGIN ?= 20
# Pass-through nets whose slew on the stage's parasitics is over this (ps, the slew repair's own target) are released
# to the slew repair (passthru_release.tcl)
export PASSTHRU_RELEASE_SLEW = 75
# ... if the repair can put its buffers within this many um of rows (passthru_release.tcl; its own legalization
# moves a buffer 27 um at most)
export PASSTHRU_RELEASE_REACH = 20
# Ahead of detailed routing, the pass-through hops whose guides reach more than HOP_GUIDE_DETOUR um above or below
# their pins' routing cells get guides along a row with free M6, within HOP_GUIDE_ROWS routing cells of their pins'
# row (hop_guides.tcl). Read on the twelfth pass's global route, 273 of the 1,056 hops across an engine were over
# 2 um off their rows (77 over 20 um, with up to 94 um of M2 and M4 in the halo strips), and each found such a row
# within one routing cell of its pins.
export PRE_DETAIL_ROUTE_TCL = $(CLUSTER_FLOW)/route_pre.tcl
export HOP_GUIDE_DETOUR = 2
export HOP_GUIDE_ROWS = 8
# Then the clock nets with more than CLOCK_GUIDE_M2 um of M2 runs in their guides get those runs on M4
# (clock_guides.tcl): the thirteenth pass's global route left 19 such nets, among them the collector's cand_data leaf,
# whose 20 registers read 77 ps of pin slew at SS on its global route's parasitics
export CLOCK_GUIDE_M2 = 30

# Detailed routing stops on its own once clean. The pass cap is a guard against a run that does not converge: a
# pass over the spine took 20 to 40 minutes on 12 threads while thousands of markers were left (sixth pass), and
# make cluster-route fails if any marker remains. The seventh pass was still converging at its ninth pass (223,
# 161, 139, 108 markers over passes 5 to 8, 1.5 to 3.6 minutes each), so passes 0 to 16 are allowed.
export DETAILED_ROUTE_END_ITERATION = 16

# Markers left by the detailed route are routed again by make cluster-reroute (reroute.tcl): the nets they name
# and those of the cells within REROUTE_REACH um of one, with up to REROUTE_END_ITERATION passes
export REROUTE_REACH ?= 1.0
export REROUTE_END_ITERATION ?= 16
# Pass-through hops with more M2 and M4 than this (um) are routed again too (reroute.tcl)
export REROUTE_LANE_LENGTH ?= 20

# Closure ECO on the routed top (make cluster-eco): the registers that start the head_ok paths get a clock buffer
# of their own each, which launches them ECO_EARLY_PS earlier; registers named in ECO_LATE_REGISTERS get a buffer
# in their clock pin
export ECO_EARLY_REGISTERS = u_dispatch/head_valid* u_dispatch/head_clear_q* u_dispatch/bus_free_q*
export ECO_EARLY_PS ?= 150
export ECO_LATE_REGISTERS ?=
export ECO_LATE_CELL = BUFx2_ASAP7_75t_R
# Detailed route attempts, each after freeing the nets whose pins the router found no access to, and the passes
# of each: the first routes the new nets and repairs, and a pass over the spine's left violations takes about
# half an hour
export ECO_ROUTE_TRIES = 3
export ECO_ROUTE_END_ITERATION = 2

# Timing ECO by threshold-voltage swaps on the finished top (make cluster-eco-vt): margins in ps for the setup kept
# through a cell swapped for hold and for the hold kept through a cell swapped for setup or slew, and the rounds
# of setup swaps
export ECO_SETUP_MARGIN ?= 5
export ECO_HOLD_MARGIN ?= 2
export ECO_VT_ROUNDS ?= 4
# Clock gates whose enable misses setup take SLVT (A0 only; revision B0 keeps the clock network frozen)
export ECO_CLOCK_GATES ?= 1
# Skew through the hierarchy (eco_vt.tcl, A0 only): moves while the estimate is over ECO_SKEW_TARGET ps, the own
# check's 100 ps less a margin for the estimate; an engine's registers lie ECO_ENGINE_CLOCK_INSIDE ps after its
# clock pin at the slow corner (earliest and latest; tenth pass, flat own check against the routed pins' arrivals:
# u_engine_1 251.5 ps to 420.4 and 465.1 ps, u_engine_3 301.2 ps to 470.9 and 515.5 ps)
export ECO_SKEW ?= 1
export ECO_SKEW_CLOCK = clk
export ECO_SKEW_TARGET ?= 95
export ECO_SKEW_ROUNDS ?= 6
export ECO_SKEW_HOLD_MARGIN ?= 7
export ECO_ENGINE_CLOCK_INSIDE = 169 214
# Clock pin slew (eco_vt.tcl, A0 only): with ECO_CLOCK_SLEW ps set, the clock buffers that drive a register clock pin
# over it at the slow corner take SLVT. It is off (0), since the clock leaf step now gives every far group its own
# buffer; it was last run at commit 04ab986, on a copy of the twelfth pass's routed top.
export ECO_CLOCK_SLEW ?= 0

# Finishing: the engine's layout goes into the merged GDS, with the empty SRAM cells that it holds
export ADDITIONAL_GDS = $(wildcard $(ENGINE_VIEWS)/pf_engine.gds)
export GDS_ALLOW_EMPTY = fake.*
export PRE_FINAL_REPORT_TCL = $(CLUSTER_FLOW)/final_pre.tcl

# Routing layers: signals to M7, M8 and M9 carry power only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Repair margins
# The flow's SDC sets the B0 slew limit of 110 ps on data nets, and repair aims 10% below it. Hold is repaired to
# 10 ps of margin at the fast corner, so that the later revision with tighter limits needs few changes.
export SLEW_MARGIN = 10
export HOLD_SLACK_MARGIN = 10
