# Spine global-route check

# Read the legalized placement, or another stage named by SPINE_STAGE
set stage [expr {[info exists ::env(SPINE_STAGE)] ? $::env(SPINE_STAGE) : "3_place"}]
source $::env(SCRIPTS_DIR)/load.tcl
load_design $stage.odb 2_floorplan.sdc
source $::env(CLUSTER_FLOW)/outline.tcl

set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]

# Route the placed top globally, with the layers and adjustments of the flow's own routing stage
# Ten rounds of rip-up keep the check near ten minutes, where thirty had not ended after forty. The clock and scan
# enable nets (4,300 and 10,700 pins) are left out, because the clock tree and repair will buffer them into trees
# that cross each cut a few times, while their single Steiner trees made rip-up overflow an edge counter (GRT-0229).
source $::env(FASTROUTE_TCL)
global_route -congestion_iterations 10 -allow_congestion -verbose -skip_large_fanout_nets 1000 \
  -congestion_report_file $reports/spine_congestion.rpt
write_global_route_segments $reports/spine_segments.txt

# Dump the congestion map, which needs the GUI, offscreen
gui::dump_heatmap Routing $reports/spine_congestion.csv

# Write the outlines of the engines and fences for the picture
set boxes [open $reports/spine_boxes.txt w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $boxes [list [$inst getName] {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      ord::dbu_to_microns $value}]]
  }
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    puts $boxes [list [$region getName] {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      ord::dbu_to_microns $value}]]
  }
}
close $boxes
puts "spine: segments, congestion and outlines written to $reports"

source $::env(CLUSTER_FLOW)/spine_cuts.tcl
