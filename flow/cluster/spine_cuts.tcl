# Spine cut count from the global route

set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]

# Count the tracks of each horizontal layer across the spine
set spine_low [ord::microns_to_dbu $outline::spine_low]
set spine_high [ord::microns_to_dbu $outline::spine_high]
set layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getRoutingLevel] >= 2 && [$layer getRoutingLevel] <= 7 && [$layer getDirection] eq "HORIZONTAL"} {
    set grid [$block findTrackGrid $layer]
    set tracks 0
    foreach y [$grid getGridY] {
      if {$y >= $spine_low && $y <= $spine_high} {
        incr tracks
      }
    }
    dict set layers [$layer getName] $tracks
  }
}

# Count the nets that cross each cut of the spine on each horizontal layer: just outside the west and east fences, at the
# centre, and in the middle of the spine's west and east ends
set boxes [concat [[$block findRegion west] getBoundaries] [[$block findRegion east] getBoundaries]]
set fence_west [expr {[ord::dbu_to_microns [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]] - 1.0}]
set fence_east [expr {[ord::dbu_to_microns [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]] + 1.0}]
set cuts [list \
  "west end" [expr {($outline::core_low_x + $fence_west) / 2.0}] \
  "west of centre" $fence_west \
  "centre" $outline::centre_x \
  "east of centre" $fence_east \
  "east end" [expr {($fence_east + $outline::core_high_x) / 2.0}]]
set crossing {}
set file [open $reports/spine_segments.txt]
set net ""
while {[gets $file line] >= 0} {
  set words [split [string trim $line]]
  if {[llength $words] == 1 && $words ni {( ) ""}} {
    set net $words
    continue
  }
  if {[llength $words] < 6} {
    continue
  }
  lassign $words x1 y1 layer1 x2 y2 layer2
  if {$layer1 ne $layer2 || ![dict exists $layers $layer1] || $y1 != $y2} {
    continue
  }
  if {$y1 < $spine_low || $y1 > $spine_high} {
    continue
  }
  foreach {name x} $cuts {
    set x [ord::microns_to_dbu $x]
    if {min($x1, $x2) < $x && max($x1, $x2) > $x} {
      dict set crossing $name $layer1 $net 1
    }
  }
}
close $file

set report [open $reports/spine_cuts.txt w]
puts $report [format "%-16s %8s %6s %6s %6s" cut x_um layer nets tracks]
foreach {name x} $cuts {
  set total 0
  foreach layer [dict keys $layers] {
    set nets [expr {[dict exists $crossing $name $layer] ? [dict size [dict get $crossing $name $layer]] : 0}]
    incr total $nets
    puts $report [format "%-16s %8.1f %6s %6d %6d" $name $x $layer $nets [dict get $layers $layer]]
  }
  puts $report [format "%-16s %8.1f %6s %6d %6d" $name $x all $total [tcl::mathop::+ {*}[dict values $layers]]]
}
close $report
puts [exec cat $reports/spine_cuts.txt]
