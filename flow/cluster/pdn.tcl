# Cluster power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell rails and M5 straps in the spine and channels
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# M8 and M9 mesh over the whole cluster
# Each rail has an M8 strap every 10 um, so the engines' M5 pins are fed at less than half the 20 um that their
# share of the drop allows. M9 straps follow the bumps, 50 um apart for each rail with the rails 25 um apart.
set bump_pitch $::env(BUMP_PITCH)
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.5
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing [expr {$bump_pitch / 2.0 - 1.6}] -pitch $bump_pitch \
  -offset [expr {$bump_pitch / 2.0 - 0.8}]
add_pdn_connect -grid core -layers {M5 M8}
# Cuts between M8 and M9 at the default pitch break the spacing rule, so they are spread to 0.114 um.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Engines: drop from the M8 straps onto their M5 supply pins
set block [ord::get_db_block]
set engines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend engines [[$inst getMaster] getName]
  }
}
set halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
define_pdn_grid -macro -name engine -cells [lsort -unique $engines] -voltage_domains CORE -halo $halo
add_pdn_connect -grid engine -layers {M5 M8}
