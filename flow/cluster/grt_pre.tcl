# Global route setup

source $::env(CLUSTER_FLOW)/fence_legalize.tcl

# Reserve less of the horizontal layers
# Every overflow in the spine is horizontal, at the head fence's east edge (x = 200 to 220 um), where the tables
# of the east columns meet the head logic. M4 and M6 carry no cell pins there, so the global router may fill them,
# and M2 keeps 10% of its tracks instead of the platform's 25%. With 25%, 15% and 10% the fifth pass kept about 900
# overflows through 26 rounds, and with 20%, 10% and 5% it kept 457, on which every incremental route of the stage
# failed or ran on without end.
set_global_routing_layer_adjustment M2 0.10
set_global_routing_layer_adjustment M4 0.0
set_global_routing_layer_adjustment M6 0.0

# Buffer the long output nets in the centre channels
source $::env(CLUSTER_FLOW)/port_repeaters.tcl
puts "global route: [port_repeaters port_repeater] repeaters on output nets"
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
