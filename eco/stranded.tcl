# Old wires cut over a pin

# The router takes the cut end of an old wire that lies on a pin shape as that pin's connection, and stops with
# DRT-1231 when the worker holding the end holds none of the pin's access points. Routed wires are cut at the edges
# of the workers that wrote them. The first three passes use workers of 7 gcells at offsets 0, -2 and -5, and later
# passes grow them, so single gcells stand in for those. Each net found here joins the nets that b0.tcl routes again.
set end_iteration [expr {[env_var_exists_and_non_empty ECO_ROUTE_END_ITERATION] ? $::env(ECO_ROUTE_END_ITERATION) : 64}]
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set step_x [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set step_y [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]
set layouts {}
if {$end_iteration <= 2} {
  foreach offset [lrange {0 -2 -5} 0 $end_iteration] {
    lappend layouts [expr {[lindex $grid_x 0] + $offset * $step_x}] [expr {7 * $step_x}] \
      [expr {[lindex $grid_y 0] + $offset * $step_y}] [expr {7 * $step_y}]
  }
} else {
  lappend layouts [lindex $grid_x 0] $step_x [lindex $grid_y 0] $step_y
}

set decoder [odb::dbWireDecoder]
set stranded_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $touched [$net getName]]} {
    continue
  }

  # Collect the ends cut without extension, with their layers
  set ends {}
  set layer NULL
  $decoder begin [$net getWire]
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set layer [[$decoder getLayer] getName]
    } elseif {$opcode in [list $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA]} {
      set via [expr {$opcode == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      set bottom [[$via getBottomLayer] getName]
      set layer [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
    } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint_ext] x y extension
      if {$extension == 0} {
        lappend ends $layer $x $y
      }
    }
  }
  if {![llength $ends]} {
    continue
  }

  # Check each end that lies on a pin shape of its own layer
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin_box [$iterm getBBox]
    set origin [$inst getBBox]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set flip_x [expr {[$inst getOrient] in {MY R180}}]
    set flip_y [expr {[$inst getOrient] in {MX R180}}]
    set known [expr {[$inst getOrient] in {R0 MX MY R180}}]
    set points {}
    foreach access [$iterm getPrefAccessPoints] {
      lassign [$access getPoint] x y
      lappend points [expr {[$origin xMin] + ($flip_x ? $width - $x : $x)}] \
        [expr {[$origin yMin] + ($flip_y ? $height - $y : $y)}]
    }
    set stranded 0
    foreach {layer x y} $ends {
      if {$x < [$pin_box xMin] || $x > [$pin_box xMax] || $y < [$pin_box yMin] || $y > [$pin_box yMax]} {
        continue
      }
      set pin_shape ""
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
          if {[[$shape getTechLayer] getName] ne $layer} {
            continue
          }
          set x0 [expr {[$origin xMin] + ($flip_x ? $width - [$shape xMax] : [$shape xMin])}]
          set x1 [expr {[$origin xMin] + ($flip_x ? $width - [$shape xMin] : [$shape xMax])}]
          set y0 [expr {[$origin yMin] + ($flip_y ? $height - [$shape yMax] : [$shape yMin])}]
          set y1 [expr {[$origin yMin] + ($flip_y ? $height - [$shape yMin] : [$shape yMax])}]
          if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            set pin_shape [list $x0 $y0 $x1 $y1]
          }
        }
      }
      if {$pin_shape eq ""} {
        continue
      }
      if {!$known} {
        set stranded 1
      }

      # Look for a worker that holds the end but no access point
      # A hardened block's pins keep no access points in the database, so their whole shape must lie in the worker.
      lassign $pin_shape shape_x0 shape_y0 shape_x1 shape_y1
      foreach {start_x span_x start_y span_y} $layouts {
        set index_x [expr {($x - $start_x) / $span_x}]
        set index_y [expr {($y - $start_y) / $span_y}]
        set columns [list $index_x]
        set rows [list $index_y]
        if {($x - $start_x) % $span_x == 0} {
          lappend columns [expr {$index_x - 1}]
        }
        if {($y - $start_y) % $span_y == 0} {
          lappend rows [expr {$index_y - 1}]
        }
        foreach column $columns {
          foreach row $rows {
            set x0 [expr {$start_x + $column * $span_x}]
            set y0 [expr {$start_y + $row * $span_y}]
            set held [expr {![llength $points] && $shape_x0 >= $x0 && $shape_x1 <= $x0 + $span_x
                            && $shape_y0 >= $y0 && $shape_y1 <= $y0 + $span_y}]
            foreach {point_x point_y} $points {
              if {$point_x >= $x0 && $point_x <= $x0 + $span_x && $point_y >= $y0 && $point_y <= $y0 + $span_y} {
                set held 1
              }
            }
            if {!$held} {
              set stranded 1
            }
          }
        }
      }
    }
    if {$stranded} {
      dict set touched [$net getName] $net
      incr stranded_nets
      puts "eco: [$net getName] ends on [$inst getName]/[[$iterm getMTerm] getName] away from its access points"
      break
    }
  }
}
puts "eco: $stranded_nets nets with wire ends stranded on pins"
