# Timing and abstract views of a routed level

source $::env(SCRIPTS_DIR)/util.tcl

# Load the routed level at the one corner named in CORNERS
set view_corner $::env(CORNERS)
if {[llength $view_corner] != 1} {
  utl::error FLW 950 "Views: name exactly one corner in CORNERS, not '$view_corner'."
}
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

# Read the view constraints against the built tree, then the SPEF again for the new loads
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEWS_SPEF)

# The model carries the insertion delay itself, so no source latency is added
set_clock_latency -source 0 [all_clocks]

# Write the Liberty view of this corner
set views $::env(VIEWS_DIR)
set name $::env(DESIGN_NAME)
write_timing_model -library_name ${name}_$view_corner $views/${name}_$view_corner.lib
puts "Views: wrote $views/${name}_$view_corner.lib"

# Write the abstract once, from the slow session
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$name.lef
  puts "Views: wrote $views/$name.lef"
}
