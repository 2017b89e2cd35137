# Fences at every legalization

# The clock tree and global route stages legalize new buffers with no hook in between, so the detailed placer is
# wrapped here to put every new cell in its fence first. Without it, clock buffers inside the centre fence were
# carried out to the channels.
if {[info commands placer_detailed_placement] eq ""} {
  rename detailed_placement placer_detailed_placement
  proc detailed_placement {args} {
    source $::env(CLUSTER_FLOW)/legalize.tcl
    # The global route stage legalizes its repairs with no arguments, within 27 um, and the flow does not pass
    # DETAIL_PLACEMENT_ARGS to that stage, so it takes GRT_DETAIL_PLACEMENT_ARGS (grt_pre.tcl sets the flag). The
    # clock tree stage keeps the placer's own limit.
    if {![llength $args] && [info exists ::global_route_stage]} {
      set args $::env(GRT_DETAIL_PLACEMENT_ARGS)
    }
    uplevel 1 [list placer_detailed_placement {*}$args]
  }
}
