# Global route setup

set ::global_route_stage 1
set ::env(SETUP_SLACK_MARGIN) $::env(GRT_SETUP_MARGIN)
# Slew and hold are repaired here to revision B0's limits: data-net slew to 75 ps (GRT_SLEW_MARGIN percent under
# the flow constraints' 110 ps, B0's limit, against the detailed route's longer wires) and hold with
# GRT_HOLD_MARGIN ps, which leaves 10 ps on this stage's parasitics once B0's hold uncertainty (5 ps over A0's) is
# counted. On the eighth pass, repaired to 144 ps and 10 ps here, B0 by
# threshold-voltage swaps alone left 279 pins over 110 ps and 5 hold misses of up to 3.5 ps on scan inputs whose
# only cells were already RVT.
set ::env(SLEW_MARGIN) $::env(GRT_SLEW_MARGIN)
set ::env(HOLD_SLACK_MARGIN) $::env(GRT_HOLD_MARGIN)

# Release the unit fences: every cell has its place, and the repair buffers of this stage are legalized at the
# nearest free site. In the seventh pass the legalization after the stage's repair ran with the placer's default
# reach of 27 um and without the fence step of the wrapper below (no legalize lines in its log), and 21 new buffers,
# drawn inside fences that only their members may use or near the east channel's crowded mouth, found no site
# (DPL-0036) in each of three starts.
set released 0
foreach region [[ord::get_db_block] getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
  incr released
}
puts "global route: $released unit fences released"
source $::env(CLUSTER_FLOW)/fence_legalize.tcl

# Buffer the long output nets in the centre channels
source $::env(CLUSTER_FLOW)/port_repeaters.tcl
puts "global route: [port_repeaters port_repeater] repeaters on output nets"

# Split the clock leaves that run the length of the spine (clock_leaves.tcl)
source $::env(CLUSTER_FLOW)/clock_leaves.tcl
puts "global route: [split_clock_leaves $::env(CLOCK_LEAF_SPAN)] clock leaf nets split"

# Bring the earliest engines' clock pins toward the latest (engine_trim.tcl)
source $::env(CLUSTER_FLOW)/engine_trim.tcl
puts "global route: [trim_engine_clocks $::env(ENGINE_CLOCK_SPREAD) [lindex $::env(CORNERS) 0]] engine clock pins trimmed"
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]

# Reserve for the detailed router on the horizontal layers
# The platform keeps 25% of every layer. The spine's overflow has been horizontal only, at the head fence's east
# edge, where the tables of the east engine columns meet the head logic. In the fifth pass (head fence of 50 um)
# 25%, 15% and 10% on M2, M4 and M6 kept about 900 overflows, 20%, 10% and 5% kept 457, on which every incremental
# route of the stage failed or ran on without end, and 10%, 0% and 0% had none. In the sixth pass the head fence
# is 68 um wide, and trial routes of five rounds kept 399 places with 20%, 10% and 5% and 7 with 10%, 0% and 0%:
# the nets from the head logic to the east fence (about 2,600, counting each buffered net once) are more than the
# spine's 56 um of horizontal tracks carry with more reserve, and a wider head fence does not change that count.
# The sixth pass routed with 10%, 0% and 0% and its detailed route did not converge at that edge.
# From the seventh pass the pass-through bus runs over the engines (passthru.tcl). On its placed top, a route of ten
# rounds without the clock and scan enable nets (spine_route.tcl) kept 3 overflows at 25%, 15% and 10%, where the
# same check kept 187 with the bus packed next to the spine. The stage's route of that top at 20%, 10% and 5% then
# kept 6 to 9 overflows at the head fence's east edge from its tenth round to its twentieth (M2 1, M4 4, M6 5), so
# M2, M4 and M6 keep 15%, 5% and 0% for the detailed router, 5 points more on M2 and M4 than in the sixth pass. The
# stage's route does not allow congestion (config.mk), so that it stops with its overflow report rather than run
# incremental routes on an overflowed route.
set_global_routing_layer_adjustment M2 0.15
set_global_routing_layer_adjustment M4 0.05
set_global_routing_layer_adjustment M6 0.0

# A quarter of M6 taken away in the spine, where the supply stacks' pads keep it off the tracks (spine_tracks.tcl)
# A trial route of the eighth pass's clock tree with 25% over the spine had no overflow after its extra rounds
# (4.2 min), and its M6 across the header unit's corner below the west channel's mouth fell from 133 to 95 routes
# (y = 229 to 239 um, x = 72 um); with 25% over the whole layer the pass-through bus overflowed over the engines.
source $::env(CLUSTER_FLOW)/spine_tracks.tcl
puts "global route: M6 reduced by $::env(SPINE_M6_ADJUSTMENT) over the spine [adjust_spine_layer M6 $::env(SPINE_M6_ADJUSTMENT)]"

# No M2 or M4 over the engines, out to the die's edge (engine_lanes.tcl)
# The eighth pass took them away over the engines' boxes only, which left the edge strip open in the routing cells
# that straddle the core's edge; the reroute stage (reroute.tcl) then moved the hops that had taken it.
source $::env(CLUSTER_FLOW)/engine_lanes.tcl
puts "global route: M2 and M4 taken away over [block_engine_lanes {M2 M4}] engines, out to the die's edge"
puts "global route: [block_engine_edges {M2 M4} $::env(ENGINE_EDGE_DEPTH)] obstructions along the engines' outer edges"

# The slew repair may buffer the pass-through nets whose slew is over its target (passthru_release.tcl)
source $::env(CLUSTER_FLOW)/passthru_release.tcl
