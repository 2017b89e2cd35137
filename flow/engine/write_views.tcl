# Engine timing and abstract views

source $::env(SCRIPTS_DIR)/util.tcl

# Load the routed engine at the one corner named in CORNERS
set view_corner $::env(CORNERS)
if {[llength $view_corner] != 1} {
  utl::error FLW 950 "Views: name exactly one corner in CORNERS, not '$view_corner'."
}
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# Read the view constraints against the built tree, then the SPEF again for the new loads
set ::clock_tree_built 1
read_sdc constraints/pf_engine_views.sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

# The model carries the insertion delay itself, so no source latency is added
set_clock_latency -source 0 [all_clocks]

# Write the Liberty view of this corner
set views $::env(VIEWS_DIR)
write_timing_model -library_name pf_engine_$view_corner $views/pf_engine_$view_corner.lib
puts "Views: wrote $views/pf_engine_$view_corner.lib"

# Write the abstract once, from the slow session
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/pf_engine.lef
  puts "Views: wrote $views/pf_engine.lef"
}
