# Global route setup

source $::env(CLUSTER_FLOW)/fence_legalize.tcl

# Reserve less of M4 and M6
# Every overflow in the spine is horizontal, and M4 and M6 carry no cell pins there, so they keep 15% and 10% of
# their tracks for detailed routing instead of the platform's 25%. M2, under the cells' pins and rails, keeps 25%.
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M6 0.10

# Buffer the long output nets in the centre channels
source $::env(CLUSTER_FLOW)/port_repeaters.tcl
puts "global route: [port_repeaters port_repeater] repeaters on output nets"
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
