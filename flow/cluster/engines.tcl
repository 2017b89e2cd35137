# Engine placement

source $::env(CLUSTER_FLOW)/outline.tcl

set block [ord::get_db_block]
set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }

  # check the abstract against the outline
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  if {abs($width - $outline::engine_width) > 0.1 || abs($height - $outline::engine_height) > 0.1} {
    utl::error FLW 101 "[$master getName] is $width x $height um, the outline expects $outline::engine_width x $outline::engine_height"
  }
  if {![regexp {^u_engine_([0-7])$} [$inst getName] -> index]} {
    utl::error FLW 102 "unexpected block instance [$inst getName]"
  }

  # north row faces south (R0), south row faces north (MX)
  set x [outline::column_x [expr {$index % $outline::columns}]]
  if {$index < $outline::columns} {
    set y $outline::north_y
    set orientation R0
  } else {
    set y $outline::south_y
    set orientation MX
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  incr placed
  puts "engine [$inst getName] at $x $y $orientation"
}

if {$placed != 8} {
  utl::error FLW 103 "placed $placed engines, expected 8"
}
