# Pass-through hop guides

# The global route's extra rounds leave some hops across an engine on a detour down a channel and along the halo
# strip beside the spine, though their own rows have free M6 once the rounds end, and the detailed router follows
# those guides. Such a hop gets the guides of a straight hop instead: a stack at each pin and one M6 guide along the
# nearest row, within HOP_GUIDE_ROWS routing cells, that has a free M6 track in every cell along the hop.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set die [$block getDieArea]
set layers [lmap name {M1 M2 M3 M4 M5 M6} {$tech findLayer $name}]
set m6 [lindex $layers 5]
set detour [ord::microns_to_dbu $::env(HOP_GUIDE_DETOUR)]
set reach $::env(HOP_GUIDE_ROWS)

# Get a routing cell's box (i along x, j along y)
proc hop_cell_box {i j} {
  upvar grid_x grid_x grid_y grid_y die die
  set x0 [lindex $grid_x $i]
  set x1 [expr {$i + 1 < [llength $grid_x] ? [lindex $grid_x [expr {$i + 1}]] : [$die xMax]}]
  set y0 [lindex $grid_y $j]
  set y1 [expr {$j + 1 < [llength $grid_y] ? [lindex $grid_y [expr {$j + 1}]] : [$die yMax]}]
  return [list $x0 $y0 $x1 $y1]
}

# Collect the engines' boxes
set engines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend engines [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Count M6 tracks taken here over the global route's usage, by routing cell "i,j"
set taken [dict create]
proc hop_free {i j} {
  upvar grid grid m6 m6 taken taken
  set extra [expr {[dict exists $taken $i,$j] ? [dict get $taken $i,$j] : 0}]
  return [expr {[$grid getCapacity $m6 $i $j] - [$grid getUsage $m6 $i $j] - $extra}]
}

# Find the two-pin pass-through nets across an engine, as {net di dj li lj}
set hops {}
foreach net [$block getNets] {
  if {![string match u_passthru/ps_* [$net getName]] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 2 || [llength [$net getBTerms]]} {
    continue
  }
  set driver ""
  set load ""
  foreach iterm $iterms {
    if {![string match u_passthru/ps_* [[$iterm getInst] getName]]} {
      set driver ""
      break
    }
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver $iterm
    } else {
      set load $iterm
    }
  }
  if {$driver eq "" || $load eq ""} {
    continue
  }
  set dbox [$driver getBBox]
  set lbox [$load getBBox]
  set dx [expr {([$dbox xMin] + [$dbox xMax]) / 2}]
  set dy [expr {([$dbox yMin] + [$dbox yMax]) / 2}]
  set lx [expr {([$lbox xMin] + [$lbox xMax]) / 2}]
  set ly [expr {([$lbox yMin] + [$lbox yMax]) / 2}]
  if {abs($dy - $ly) > [ord::microns_to_dbu 1.0]} {
    continue
  }
  foreach engine $engines {
    lassign $engine x0 y0 x1 y1
    if {$dy > $y0 && $dy < $y1 && min($dx, $lx) < $x0 && max($dx, $lx) > $x1} {
      lappend hops [list $net [$grid getXIdx $dx] [$grid getYIdx $dy] [$grid getXIdx $lx] [$grid getYIdx $ly]]
      break
    }
  }
}

# Pick the hops that leave their pins' rows, and give back their M6
set detoured {}
foreach hop $hops {
  lassign $hop net di dj li lj
  set low [expr {[lindex [hop_cell_box $di [expr {min($dj, $lj)}]] 1] - $detour}]
  set high [expr {[lindex [hop_cell_box $di [expr {max($dj, $lj)}]] 3] + $detour}]
  set out 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    if {[$box yMin] < $low || [$box yMax] > $high} {
      set out 1
    }
  }
  if {!$out} {
    continue
  }
  lappend detoured $hop
  foreach guide [$net getGuides] {
    if {[$guide getLayer] ne $m6} {
      continue
    }
    set box [$guide getBox]
    for {set i [$grid getXIdx [$box xMin]]} {$i <= [$grid getXIdx [expr {[$box xMax] - 1}]]} {incr i} {
      for {set j [$grid getYIdx [$box yMin]]} {$j <= [$grid getYIdx [expr {[$box yMax] - 1}]]} {incr j} {
        dict incr taken $i,$j -1
      }
    }
  }
}

set moved 0
set kept {}
set offsets {}
foreach hop $detoured {
  lassign $hop net di dj li lj
  set i0 [expr {min($di, $li)}]
  set i1 [expr {max($di, $li)}]
  # Find the nearest row with a free M6 track in every cell along the hop
  set row ""
  for {set step 0} {$step <= $reach && $row eq ""} {incr step} {
    foreach r [lsort -unique [list [expr {$dj - $step}] [expr {$dj + $step}]]] {
      set free 1
      for {set i $i0} {$i <= $i1} {incr i} {
        if {[hop_free $i $r] < 1} {
          set free 0
          break
        }
      }
      if {$free} {
        set row $r
        break
      }
    }
  }
  if {$row eq ""} {
    lappend kept [$net getName]
    continue
  }
  for {set i $i0} {$i <= $i1} {incr i} {
    dict incr taken $i,$row
  }
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  # Replace the guides: a stack at each pin, its M5 reaching the row, and M6 along the row
  foreach {i j} [list $di $dj $li $lj] {
    for {set k 0} {$k < 5} {incr k} {
      set box [hop_cell_box $i $j]
      if {$k == 4} {
        lset box 1 [expr {min([lindex $box 1], [lindex [hop_cell_box $i $row] 1])}]
        lset box 3 [expr {max([lindex $box 3], [lindex [hop_cell_box $i $row] 3])}]
      }
      set guide [odb::dbGuide_create $net [lindex $layers $k] [lindex $layers [expr {$k + 1}]] \
        [odb::new_Rect {*}$box] 0]
      if {$k == 0} {
        $guide setIsConnectedToTerm 1
      }
    }
  }
  lassign [hop_cell_box $i0 $row] x0 y0
  lassign [hop_cell_box $i1 $row] - - x1 y1
  odb::dbGuide_create $net $m6 $m6 [odb::new_Rect $x0 $y0 $x1 $y1] 0
  incr moved
  lappend offsets [expr {$row - $dj}]
  puts [format "hop guides: %s along row %d (pins' row %+d)" [$net getName] $row [expr {$row - $dj}]]
}
puts "hop guides: [llength $hops] pass-through hops across an engine, [llength $detoured] of them more than\
  $::env(HOP_GUIDE_DETOUR) um off their pins' rows"
puts "hop guides: $moved given guides along a row with free M6, [llength $kept] kept as routed (no such row within\
  $reach routing cells): $kept"
