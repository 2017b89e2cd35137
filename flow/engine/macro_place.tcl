# Engine macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# Macro origins sit on the 0.048 um M4 pitch, so that every macro pin lies on a track.
set track 0.048
proc on_track {value direction} {
  global track
  if {$direction eq "down"} {
    return [expr {floor($value / $track + 1e-6) * $track}]
  }
  return [expr {ceil($value / $track - 1e-6) * $track}]
}

# Find the macros by master and by the table that their hierarchy names
set node {}
set trans {}
set rule {}
set class {}
set payload {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  switch -glob -- $master {
    fakeram_256x64 {
      if {[regexp -nocase {node[^0-9]*([0-9])} $name -> bank]} {
        dict set node $bank $inst
      } elseif {[regexp -nocase {trans[^0-9]*([0-9])} $name -> bank]} {
        dict set trans $bank $inst
      } else {
        utl::error FLW 901 "Macro $name ($master) names neither a node nor a transition bank."
      }
    }
    fakeram7_256x32 { lappend rule $inst }
    fakeram7_64x21 { lappend class $inst }
    fakeregfile_64x64 { lappend payload $inst }
  }
}

# Check the count of every table
if {[lsort [dict keys $node]] ne {0 1 2 3} || [lsort [dict keys $trans]] ne {0 1}
    || [llength $rule] != 1 || [llength $class] != 1 || [llength $payload] != 1} {
  utl::error FLW 902 "Expected node banks 0-3, transition banks 0-1 and one rule list, class map and payload buffer;\
    found node [dict keys $node], transition [dict keys $trans], [llength $rule] rule, [llength $class] class, [llength $payload] payload."
}

proc place {inst x y orientation} {
  set name [$inst getName]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  puts "Placed [[$inst getMaster] getName] $name at ($x, $y) $orientation"
}

proc macro_height {inst} {
  global dbu
  return [expr {double([[$inst getMaster] getHeight]) / $dbu}]
}

proc macro_width {inst} {
  global dbu
  return [expr {double([[$inst getMaster] getWidth]) / $dbu}]
}

# Stack the big columns from the north edge down: transition bank on top, node banks below it,
# nearest the contexts and ports. The west column is mirrored so that its pins face east.
# Stacked macros stand 0.48 um apart, because a pin at the foot of the upper macro's pin edge
# is otherwise closer than the M4 spacing to the lower macro's obstruction.
set stack_gap 0.48
set west [list [dict get $trans 0] [dict get $node 1] [dict get $node 0]]
set east [list [dict get $trans 1] [dict get $node 3] [dict get $node 2]]
set column_top [on_track [expr {$core_y1 - [macro_height [lindex $west 0]]}] down]
set y $column_top
foreach inst $west {
  place $inst $core_x0 $y MY
  set y [expr {$y - [macro_height $inst] - $stack_gap}]
}
set y $column_top
foreach inst $east {
  place $inst [expr {$core_x1 - [macro_width $inst]}] $y R0
  set y [expr {$y - [macro_height $inst] - $stack_gap}]
}

# South end: payload buffer with the class map above it in the west corner, pins east;
# rule list in the east corner, pins west
set payload [lindex $payload 0]
set class [lindex $class 0]
set rule [lindex $rule 0]
set south [on_track $core_y0 up]
place $payload $core_x0 $south MY
place $class $core_x0 [on_track [expr {$south + [macro_height $payload]}] up] MY
place $rule [expr {$core_x1 - [macro_width $rule]}] $south R0

# Keep a strip beside each macro's pin edge free of logic at placement. Repair can still put
# buffers there, which leaves room for the hold buffers that the SRAM inputs need at every corner.
set pin_strip 1.5
foreach inst [concat $west $east [list $payload $class $rule]] {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set x0 [$box xMax]
    set x1 [expr {$x0 + round($pin_strip * $dbu)}]
  } else {
    set x1 [$box xMin]
    set x0 [expr {$x1 - round($pin_strip * $dbu)}]
  }
  set strip [odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]]
  $strip setSoft
}
