# Global route setup

source $::env(CLUSTER_FLOW)/fence_legalize.tcl

# Buffer the long output nets in the centre channels
source $::env(CLUSTER_FLOW)/port_repeaters.tcl
puts "global route: [port_repeaters port_repeater] repeaters on output nets"
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]

# Reserve for the detailed router on the horizontal layers
# The platform keeps 25% of every layer. The spine's overflow has been horizontal only, at the head fence's east
# edge, where the tables of the east engine columns meet the head logic: in the fifth pass (head fence of 50 um)
# 25%, 15% and 10% on M2, M4 and M6 kept about 900 overflows, 20%, 10% and 5% kept 457, on which every incremental
# route of the stage failed or ran on without end, and 10%, 0% and 0% had none but left the detailed router 3,154
# markers there. In the sixth pass the head fence was widened to 68 um, and 25%, 15% and 10% still kept 464 places
# at its east edge after ten rounds (501 after five): the nets from the head logic to the east fence (about 2,600,
# counting each buffered net once) are more than the spine's 56 um of horizontal tracks carry with that reserve, and
# a wider head fence does not change that count. Each remaining reserve is tried in a trial route of five rounds,
# most reserve first, and the first without overflow is kept for the stage's own route. If the last still
# overflows, the stage stops here, since its incremental routes do not end on an overflowed route.
set reserves {{0.20 0.10 0.05} {0.10 0.0 0.0}}
set trial_report $::env(REPORTS_DIR)/congestion_trial.rpt
foreach reserve $reserves {
  lassign $reserve m2 m4 m6
  set_global_routing_layer_adjustment M2 $m2
  set_global_routing_layer_adjustment M4 $m4
  set_global_routing_layer_adjustment M6 $m6
  file delete -force $trial_report
  set trial_args [lreplace $::env(GLOBAL_ROUTE_ARGS) [expr {[lsearch $::env(GLOBAL_ROUTE_ARGS) -congestion_iterations] + 1}] \
    [expr {[lsearch $::env(GLOBAL_ROUTE_ARGS) -congestion_iterations] + 1}] 5]
  global_route -congestion_report_file $trial_report {*}$trial_args
  set overflow 0
  if {[file exists $trial_report]} {
    set file [open $trial_report]
    set overflow [regexp -all -line {^violation type} [read $file]]
    close $file
  }
  puts [format "global route: reserve %.2f %.2f %.2f on M2 M4 M6, %d congested places" $m2 $m4 $m6 $overflow]
  if {$overflow == 0} {
    break
  }
}
if {$overflow > 0} {
  utl::error FLW 160 "global route: $overflow congested places remain with the least reserve (see $trial_report)"
}
puts [format "global route: the stage routes with %.2f %.2f %.2f on M2 M4 M6" $m2 $m4 $m6]
