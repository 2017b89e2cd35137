# New cells before legalization

# Repair and clock buffers join no group, so the detailed placer would carry each one out of the fence it stands
# in to free rows, further than it may move, and a buffer that serves one unit alone would leave that unit. Every
# new movable cell therefore joins a fence here. Cells that stand together between the same pins are traced as one
# net of buffers. When all the cells such a net reaches belong to one fence, its buffers join that fence and are
# drawn inside it. A net that also reaches an engine, a port or the spine's own registers keeps its buffers where
# the repair put them, unless one lies over a fence, or within 40 um of it across the engines' halo.
set block [ord::get_db_block]
set reach [ord::microns_to_dbu 40.0]

# Collect the fences
set fences [dict create]
foreach region [$block getRegions] {
  dict set fences [$region getName] [list [lindex [$region getGroups] 0] [$region getBoundaries]]
}

# Return the box of a fence nearest a point in x
proc nearest_box {boxes x} {
  set best ""
  foreach box $boxes {
    set distance [expr {$x < [$box xMin] ? [$box xMin] - $x : ($x >= [$box xMax] ? $x - [$box xMax] : 0)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $box
      set best_distance $distance
    }
  }
  return $best
}

# Collect the new cells: movable standard cells in no group
set loose [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  dict set loose [$inst getId] $inst
}

# Join new cells that share a net into one set
set parent [dict create]
proc root_of {id} {
  upvar parent parent
  set root $id
  while {[dict get $parent $root] != $root} {
    set root [dict get $parent $root]
  }
  dict set parent $id $root
  return $root
}
dict for {id inst} $loose {
  dict set parent $id $id
}
set nets [dict create]
dict for {id inst} $loose {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set net_id [$net getId]
    if {[dict exists $nets $net_id]} {
      set other [root_of [lindex [dict get $nets $net_id] 1]]
      set own [root_of $id]
      if {$other != $own} {
        dict set parent $own $other
      }
    } else {
      dict set nets $net_id [list $net $id]
    }
  }
}

# Record what each set reaches outside itself: a fence by name, or "outside"
set reached [dict create]
dict for {net_id entry} $nets {
  lassign $entry net id
  set root [root_of $id]
  if {[llength [$net getBTerms]]} {
    dict set reached $root outside 1
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[dict exists $loose [$inst getId]]} {
      continue
    }
    set group [$inst getGroup]
    dict set reached $root [expr {$group eq "NULL" ? "outside" : [$group getName]}] 1
  }
}

# Place each new cell in a fence
set joined [dict create]
set kept 0
dict for {id inst} $loose {
  set root [root_of $id]
  set targets [expr {[dict exists $reached $root] ? [dict keys [dict get $reached $root]] : {}}]
  set fence ""
  if {[llength $targets] == 1 && [dict exists $fences [lindex $targets 0]]} {
    set fence [lindex $targets 0]
  } else {
    lassign [$inst getLocation] x y
    dict for {name entry} $fences {
      set box [nearest_box [lindex $entry 1] $x]
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] - $reach && $y < [$box yMax] + $reach} {
        set fence $name
      }
    }
  }
  if {$fence eq ""} {
    incr kept
    continue
  }

  # Draw a cell that lies beyond the reach of its fence to the fence's edge, where the detailed placer can find room
  lassign [dict get $fences $fence] group boxes
  lassign [$inst getLocation] x y
  set box [nearest_box $boxes $x]
  if {$x < [$box xMin] || $x >= [$box xMax] || $y < [$box yMin] - $reach || $y >= [$box yMax] + $reach} {
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
    set y [expr {min(max($y, [$box yMin]), [$box yMax] - $height)}]
    $inst setLocation $x $y
  }
  $group addInst $inst
  dict incr joined $fence
}
dict for {fence count} $joined {
  puts "legalize: $count new cells join $fence"
}
puts "legalize: $kept new cells stay outside the fences"

# Draw a new cell that stands over an engine to that engine's nearest edge with rows beside it: the spine side,
# or a channel. Once the global route takes nets over the engines, its repair puts wire buffers along them, and in
# the seventh pass 21 of them stood further from any row than the detailed placer may move a cell (DPL-0036).
# Earlier stages (placement, clock tree) legalize as they did (grt_pre.tcl sets the flag).
set margin [ord::microns_to_dbu 1.0]
set drawn 0
foreach engine [expr {[info exists ::global_route_stage] ? [$block getInsts] : {}}] {
  if {![[$engine getMaster] isBlock] || ![regexp {_([0-9]+)$} [$engine getName] -> index]} {
    continue
  }
  set column [expr {$index % 4}]
  set box [$engine getBBox]
  set north [expr {[$box yMin] > [[$block getCoreArea] yMin] + $margin}]
  dict for {id inst} $loose {
    if {[$inst getGroup] ne "NULL"} {
      continue
    }
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    if {$x + $width <= [$box xMin] || $x >= [$box xMax] || $y + $height <= [$box yMin] || $y >= [$box yMax]} {
      continue
    }
    if {$north} {
      set best [list [expr {$y - ([$box yMin] - $height - $margin)}] $x [expr {[$box yMin] - $height - $margin}]]
    } else {
      set best [list [expr {[$box yMax] + $margin - $y}] $x [expr {[$box yMax] + $margin}]]
    }
    if {$column > 0 && $x - ([$box xMin] - $width - $margin) < [lindex $best 0]} {
      set best [list [expr {$x - ([$box xMin] - $width - $margin)}] [expr {[$box xMin] - $width - $margin}] $y]
    }
    if {$column < 3 && [$box xMax] + $margin - $x < [lindex $best 0]} {
      set best [list [expr {[$box xMax] + $margin - $x}] [expr {[$box xMax] + $margin}] $y]
    }
    $inst setLocation [lindex $best 1] [lindex $best 2]
    incr drawn
  }
}
puts "legalize: $drawn new cells over the engines drawn to their nearest edge with rows"

# Connect the supplies of the cells that timing repair added since the power grid was built
global_connect
