# Pass-through nets released to the global route stage's slew repair
#
# The nets between two pass-through repeaters are dont_touch from placement on (passthru.tcl), so the stage's slew
# repair leaves them as they are. In the tenth pass (top13) the stage's extra rounds against the spine's overflow
# moved 23 hops over the two middle engine columns off M6 into the halo strips beside the spine (M2 and M4 at
# y = 180 to 182 um and 238 to 240 um, up to 94 um of M2), and 32 repeater inputs ended over A0's 160 ps at SS
# (worst 308.0 ps); B0 read 163 pins over 110 ps, most of them on these nets, end segments of up to 100 um among them.
# The strips also carry about 8,700 um of M2 and 7,000 um of M4 of other nets each (read from the routed DEF), so
# they cannot be closed to all nets.
#
# Here the stage's slew repair is wrapped: before it, every held net whose worst load slew on the global route's
# parasitics is over PASSTHRU_RELEASE_SLEW ps (the repair's own target) loses its dont_touch, so the repair may
# buffer it as it buffers any other net; after it, the nets that are left of the released ones are held again, so
# that the setup and hold repair cannot take a repeater out.
# Only nets that the repair can buffer on rows are released: the repair legalizes its buffers itself, within 27 um,
# before the stage's own legalization can draw them off the engines, and the first start of the eleventh pass
# released 196 nets, among them hops over the engines' middles, and stopped there (DPL-0036 on 4 wire buffers).
# So a net is released only if every point of the straight runs between its driver and its loads (either corner)
# lies off the engines or within PASSTHRU_RELEASE_REACH um of an engine edge with rows beside it (the spine side
# or a channel): the end segments in the channels and the spine, not the hops across an engine.

# The engines' boxes, each with the edges that have rows beside them, as {xMin yMin xMax yMax edges} in dbu
proc passthru_engine_boxes {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  set margin [ord::microns_to_dbu 1.0]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set edges [list [expr {[$box yMax] < $middle ? "north" : "south"}]]
    if {[$box xMin] > [$core xMin] + $margin} {
      lappend edges west
    }
    if {[$box xMax] < [$core xMax] - $margin} {
      lappend edges east
    }
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $edges]
  }
  return $boxes
}

# Whether a point lies over an engine further than reach from its edges with rows
proc passthru_deep {boxes x y reach} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1 edges
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} {
      continue
    }
    set nearest 1e12
    foreach edge $edges {
      set distance [dict get [dict create north [expr {$y1 - $y}] south [expr {$y - $y0}] west [expr {$x - $x0}] \
        east [expr {$x1 - $x}]] $edge]
      set nearest [expr {min($nearest, $distance)}]
    }
    if {$nearest > $reach} {
      return 1
    }
  }
  return 0
}

# Whether the repair could buffer a net on rows: every point of the straight runs from its driver to each load,
# either corner, sampled every 2 um
proc passthru_bufferable {net boxes reach} {
  set step [ord::microns_to_dbu 2.0]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    if {[$iterm isOutputSignal]} {
      set driver [list $x $y]
    } else {
      lappend loads [list $x $y]
    }
  }
  if {$driver eq ""} {
    return 0
  }
  lassign $driver xa ya
  foreach load $loads {
    lassign $load xb yb
    foreach corner [list [list $xb $ya] [list $xa $yb]] {
      lassign $corner xc yc
      foreach {x0 y0 x1 y1} [list $xa $ya $xc $yc $xc $yc $xb $yb] {
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        set count [expr {max(1, $length / $step)}]
        for {set i 0} {$i <= $count} {incr i} {
          set x [expr {$x0 + ($x1 - $x0) * $i / $count}]
          set y [expr {$y0 + ($y1 - $y0) * $i / $count}]
          if {[passthru_deep $boxes $x $y $reach]} {
            return 0
          }
        }
      }
    }
  }
  return 1
}

proc passthru_release {limit} {
  set block [ord::get_db_block]
  set boxes [passthru_engine_boxes]
  set reach [ord::microns_to_dbu $::env(PASSTHRU_RELEASE_REACH)]
  set released {}
  set kept 0
  foreach net [$block getNets] {
    if {![$net isDoNotTouch] || ![string match u_passthru/ps_* [$net getName]]} {
      continue
    }
    set worst 0.0
    set worst_pin ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [get_pins -quiet [$iterm getName]]
      if {$pin eq ""} {
        utl::error FLW 170 "pass-through release: no timing pin for [$iterm getName]"
      }
      set slew [get_property $pin slew_max]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [$iterm getName]
      }
    }
    if {$worst <= $limit} {
      continue
    }
    if {![passthru_bufferable $net $boxes $reach]} {
      incr kept
      puts [format "pass-through release: %s kept, over an engine (%s at %.1f ps)" [$net getName] $worst_pin $worst]
      continue
    }
    lappend released [$net getName]
    $net setDoNotTouch 0
    puts [format "pass-through release: %s (%s at %.1f ps)" [$net getName] $worst_pin $worst]
  }
  puts "pass-through release: $kept nets over the limit kept held, since they cross an engine"
  return $released
}

proc passthru_hold {names} {
  set block [ord::get_db_block]
  set held 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      $net setDoNotTouch 1
      incr held
    }
  }
  return $held
}

if {[info procs ::orfs_repair_design_helper] eq ""} {
  rename ::repair_design_helper ::orfs_repair_design_helper
}
proc ::repair_design_helper {} {
  set released [passthru_release $::env(PASSTHRU_RELEASE_SLEW)]
  puts "pass-through release: [llength $released] held nets over $::env(PASSTHRU_RELEASE_SLEW) ps released to the slew repair"
  ::orfs_repair_design_helper
  puts "pass-through release: [passthru_hold $released] of them held again"
}
