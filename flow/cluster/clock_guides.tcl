# Clock leaf guides off M2

# The platform starts clock routing at M4, but the global route still leaves long clock leaf runs on M2. The
# collector's cand_data leaf (20 registers 30 to 35 um from its buffer) read 54 ps of pin slew at SS on M4 in the
# twelfth pass's global route and 77 ps on M2 in the thirteenth. So each M2 run of a clock net with more than
# CLOCK_GUIDE_M2 um of them moves to M4, with an M2 and M3 stack wherever the run met another guide of the net.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m2 [$tech findLayer M2]
set m3 [$tech findLayer M3]
set m4 [$tech findLayer M4]
set grid [$block getGCellGrid]
set limit [ord::microns_to_dbu $::env(CLOCK_GUIDE_M2)]
set lifted {}

foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }

  # Sum the net's M2 runs, longer than one routing cell
  set runs {}
  set length 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    if {[$guide getLayer] eq $m2 && [$grid getXIdx [$box xMin]] != [$grid getXIdx [expr {[$box xMax] - 1}]]} {
      lappend runs $guide
      incr length [$box dx]
    }
  }
  if {$length <= $limit} {
    continue
  }

  # Mark the cells where the runs meet the net's other guides
  set others {}
  foreach guide [$net getGuides] {
    if {$guide ni $runs} {
      set box [$guide getBox]
      lappend others [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach guide $runs {
    set box [$guide getBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    odb::dbGuide_destroy $guide
    odb::dbGuide_create $net $m4 $m4 [odb::new_Rect $x0 $y0 $x1 $y1] 0
    set first [$grid getXIdx $x0]
    set last [$grid getXIdx [expr {$x1 - 1}]]
    set grid_x [$grid getGridX]
    for {set i $first} {$i <= $last} {incr i} {
      set cx0 [lindex $grid_x $i]
      set cx1 [expr {$i + 1 < [llength $grid_x] ? [lindex $grid_x [expr {$i + 1}]] : $x1}]
      set meets [expr {$i == $first || $i == $last}]
      foreach other $others {
        lassign $other ox0 oy0 ox1 oy1
        if {$ox0 < $cx1 && $ox1 > $cx0 && $oy0 < $y1 && $oy1 > $y0} {
          set meets 1
        }
      }
      if {$meets} {
        odb::dbGuide_create $net $m2 $m3 [odb::new_Rect $cx0 $y0 $cx1 $y1] 0
        odb::dbGuide_create $net $m3 $m4 [odb::new_Rect $cx0 $y0 $cx1 $y1] 0
      }
    }
  }
  lappend lifted [format "%s (%.1f um)" [$net getName] [ord::dbu_to_microns $length]]
}
puts "clock guides: [llength $lifted] clock nets with more than $::env(CLOCK_GUIDE_M2) um of M2 runs moved to M4"
foreach name $lifted {
  puts "clock guides: $name"
}
