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
# Each rail has a 1.5 um M8 strap every 5 um. The drop analysis loads each engine supply pin at its middle, so the
# offset puts a VDD and a VSS strap about 1.25 um either side of each engine row's middle; with a 10 um pitch the
# M5 pins' run to the nearest strap took 12 mV. M9 carries a bundle of five 2 um straps for each rail under each
# column of bumps, 50 um apart for each rail with the rails 25 um apart, and sign-off feeds each bump at one point
# on every strap of its bundle. With a single 1.6 um strap for each rail, the drop along M9 between bump rows took
# the top to 9.3%. Straps in a bundle less than 2.5 um apart are dropped by pdngen.
set bump_pitch $::env(BUMP_PITCH)
add_pdn_stripe -grid core -layer M8 -width 1.5 -spacing 1.0 -pitch 5.0 -offset 1.23
set bundle_straps 5
set bundle_step 4.5
set bundle_width [expr {($bundle_straps - 1) * $bundle_step + 2.0}]
for {set strap 0} {$strap < $bundle_straps} {incr strap} {
  set offset [expr {$bump_pitch / 2.0 - $bundle_width / 2.0 + $strap * $bundle_step}]
  add_pdn_stripe -grid core -layer M9 -width 2.0 -pitch $bump_pitch -offset $offset -nets VSS
  add_pdn_stripe -grid core -layer M9 -width 2.0 -pitch $bump_pitch -offset [expr {$offset + $bump_pitch / 2.0}] \
    -nets VDD
}
# The stacks from M5 to M8 are spread to 0.078 um, since pdngen's default cut pitch leaves 34 nm between V6 cuts
# and the deck wants 45 (V6.S.1-2-3), and kept to seven rows, so that their M6 pads stay 0.52 um tall against the
# 0.64 um maximum width of M6 (M6.W.2). Under a wide M8 strap the full stack's M6 pads were 1.57 um tall.
set stack_vias {-cut_pitch 0.078 -max_rows 7}
add_pdn_connect -grid core -layers {M5 M8} {*}$stack_vias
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
# The drop analysis loads each engine pin at its middle, so an engine's 73 mA enters along one row, 20 to 30 um
# from the nearest bump row; every layer here has about 0.4 ohm a square, and with only the M9 bundles to carry it
# north and south the engines held the worst drop (3.61%). The top routes almost nothing over the engines on M6
# and M7 (0.22% of M7 in the fourth pass, whose pins all leave through the centre channels), so both carry a mesh
# there: M7 straps run beside the M9 bundles north and south, and M6 straps tie every engine M5 pin to them.
set mesh_width $::env(ENGINE_MESH_WIDTH)
add_pdn_stripe -grid engine -layer M6 -width $mesh_width -spacing 0.3 -pitch $::env(ENGINE_MESH_M6_PITCH) -offset 0.6
add_pdn_stripe -grid engine -layer M7 -width $mesh_width -spacing 0.3 -pitch $::env(ENGINE_MESH_M7_PITCH) -offset 0.6
add_pdn_connect -grid engine -layers {M5 M6} {*}$stack_vias
add_pdn_connect -grid engine -layers {M6 M7} {*}$stack_vias
add_pdn_connect -grid engine -layers {M7 M8} {*}$stack_vias
