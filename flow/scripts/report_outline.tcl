# Outline and starting utilization

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# Sum cells, taps and macros
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set used [expr {$cell_area + $tap_area + $macro_area}]
set utilization [expr {100.0 * $used / $core_area}]

# Core width or height that the target utilization needs with the other side kept
set target [expr {[info exists ::env(OUTLINE_TARGET_UTILIZATION)] ? $::env(OUTLINE_TARGET_UTILIZATION) : 53}]
set width [expr {double([$core dx]) / $dbu}]
set height [expr {double([$core dy]) / $dbu}]
set needed [expr {$used / ($target / 100.0)}]

puts [format "Outline: die %.2f x %.2f um, core %.2f x %.2f um" \
  [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] $width $height]
puts [format "Outline: cells %.1f um2, taps %.1f um2, macros %.1f um2, core %.1f um2" $cell_area $tap_area $macro_area $core_area]
puts [format "Outline: utilization %.1f%%; %.0f%% needs a core %.2f um wide at this height, or %.2f um tall at this width" \
  $utilization $target [expr {$needed / $height}] [expr {$needed / $width}]]
