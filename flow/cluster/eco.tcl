# Closure ECO on the routed top

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set routed [expr {![info exists ::env(ECO_PLACED_ONLY)] || !$::env(ECO_PLACED_ONLY)}]

# Estimate wires from placement
# Every change below is judged on the placement estimate, as at global route, since the resizer's repairs and the
# network edits leave an extracted SPEF inconsistent. The final report extracts the routed result.
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -to [get_cells u_dispatch/gen_engine*.u_table/head_ok*] -group_path_count 8 -format end

# Keep every cell in place but the new ones
remove_fillers
if {$routed} {
  global_route -start_incremental
}
set old_cells {}
foreach inst [$block getInsts] {
  dict set old_cells [$inst getName] 1
}

# Launch head_valid earlier
# Its paths into the eight tables' head_ok registers are the only setup misses, and most of their loss is the
# clock skew between head_valid's leaf and theirs. head_valid itself has about 280 ps of setup slack, so it gets a
# clock buffer of its own, fed from the tree net that brings its clock pin nearest ECO_EARLY_PS before its present
# arrival. The few nets whose estimate is nearest are each tried, and the measured best is kept. The hold that
# head_valid loses at its own inputs is repaired below.
source $::env(CLUSTER_FLOW)/tree_nets.tcl
set corner [lindex $::env(CORNERS) 0]
set tree [tree_nets $corner]
set buffer_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set touched {}
set early 0
foreach pattern [split $::env(ECO_EARLY_REGISTERS)] {
  foreach cell [get_cells $pattern] {
    set name [get_full_name $cell]
    set inst [$block findInst $name]
    set clock_iterm [$inst findITerm CLK]
    set leaf_net [$clock_iterm getNet]
    set before [pin_arrival $name/CLK $corner]
    set goal [expr {$before - $::env(ECO_EARLY_PS)}]
    lassign [$inst getLocation] x y

    # rank the tree nets by their estimated arrival at a buffer beside the register
    set ranked {}
    foreach candidate $tree {
      lassign $candidate net arrival tree_x tree_y
      if {$net eq $leaf_net} {
        continue
      }
      set length [ord::dbu_to_microns [expr {abs($tree_x - $x) + abs($tree_y - $y)}]]
      set estimate [buffer_estimate $arrival $length]
      lappend ranked [list [expr {abs($estimate - $goal)}] $net $estimate]
    }
    set ranked [lrange [lsort -real -index 0 $ranked] 0 4]

    # try the best few and keep the nearest
    set buffer [odb::dbInst_create $block $buffer_master eco_early_[incr early]]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set early_net [odb::dbNet_create $block eco_early_net_$early]
    $early_net setSigType CLOCK
    [$buffer findITerm Y] connect $early_net
    $clock_iterm disconnect
    $clock_iterm connect $early_net
    set best ""
    foreach entry $ranked {
      lassign $entry distance net estimate
      [$buffer findITerm A] connect $net
      estimate_parasitics -placement
      set arrival [pin_arrival $name/CLK $corner]
      puts [format "eco: %s from %s, estimated %.1f ps, measured %.1f ps for %.1f" $name [$net getName] $estimate \
        $arrival $goal]
      if {$best eq "" || abs($arrival - $goal) < abs($best_arrival - $goal)} {
        set best $net
        set best_arrival $arrival
      }
      [$buffer findITerm A] disconnect
    }
    [$buffer findITerm A] connect $best
    foreach net [list $leaf_net $best $early_net] {
      dict set touched [$net getName] $net
    }
    puts [format "eco: %s clocked from %s through %s, %.1f ps instead of %.1f" $name [$best getName] \
      [$buffer getName] $best_arrival $before]
  }
}
if {![dict size $touched]} {
  utl::error FLW 700 "eco: no register matches ECO_EARLY_REGISTERS"
}

estimate_parasitics -placement

# Clock the head_ok registers later
# Their paths among themselves keep their slack, since all of them move together, and their paths to other
# registers have at least 58 ps.
foreach pattern [split $::env(ECO_LATE_REGISTERS)] {
  foreach cell [get_cells $pattern] {
    set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    set leaf_net [get_nets -of_objects $clock_pin]
    set name [string map {/ _ [ _ ] _ . _ $ _} [get_full_name $cell]]
    insert_buffer -load_pins $clock_pin -buffer_cell $::env(ECO_LATE_CELL) -buffer_name eco_late_$name \
      -net_name eco_late_$name
    dict set touched [get_full_name $leaf_net] [sta::sta_to_db_net $leaf_net]
    puts "eco: [get_full_name $cell] clocked through $::env(ECO_LATE_CELL) on [get_full_name $leaf_net]"
  }
}


# Buffer the outputs that run along a centre channel
source $::env(CLUSTER_FLOW)/port_repeaters.tcl
set repeaters [port_repeaters eco_port]
puts "eco: $repeaters repeaters on output nets"
estimate_parasitics -placement

# Repair slew and hold on the flow's own constraints
# Cells keep their footprint, so that no placed cell needs to move.
repair_design -slew_margin $::env(SLEW_MARGIN) -match_cell_footprint -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -match_cell_footprint -verbose
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -min
set heads [get_cells u_dispatch/gen_engine*.u_table/head_ok*]
report_checks -path_delay max -to $heads -group_path_count 8 -format end
report_checks -path_delay max -from $heads -group_path_count 12 -format end

# Legalize the new cells only
set new_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $old_cells [$inst getName]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend new_cells $inst
  }
}
puts "eco: [llength $new_cells] cells added"
source $::env(CLUSTER_FLOW)/legalize.tcl
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# Route the changed nets again
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
if {$routed} {
  # A new cell can take the access points of a neighbour's pins, so the nets of every cell within a micron of a
  # new one are routed again too
  set bin [ord::microns_to_dbu 3.0]
  set reach [ord::microns_to_dbu 1.0]
  set bins {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
      for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
        dict lappend bins $x,$y $inst
      }
    }
  }
  set neighbours 0
  foreach inst $new_cells {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $reach}]
    set y0 [expr {[$box yMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    set y1 [expr {[$box yMax] + $reach}]
    for {set x [expr {$x0 / $bin}]} {$x <= $x1 / $bin} {incr x} {
      for {set y [expr {$y0 / $bin}]} {$y <= $y1 / $bin} {incr y} {
        if {![dict exists $bins $x,$y]} {
          continue
        }
        foreach other [dict get $bins $x,$y] {
          set other_box [$other getBBox]
          if {[[$other getMaster] isBlock] || [$other_box xMin] > $x1 || [$other_box xMax] < $x0
              || [$other_box yMin] > $y1 || [$other_box yMax] < $y0} {
            continue
          }
          foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $touched [$net getName]]} {
              dict set touched [$net getName] $net
              incr neighbours
            }
          }
        }
      }
    }
  }
  puts "eco: $neighbours nets of neighbouring cells"
  set end_iteration $::env(ECO_ROUTE_END_ITERATION)

  # Free old wires cut over a pin
  # The router takes the cut end of an old wire that lies on a pin shape as that pin's connection, and stops with
  # DRT-1231 when the worker holding the end holds none of the pin's access points. Routed wires are cut at the
  # edges of the workers that wrote them. The first three passes use workers of 7 gcells at offsets 0, -2 and -5,
  # and later passes grow them, so single gcells stand in for those.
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
  set stubs 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $touched [$net getName]]} {
      continue
    }

    # Collect ends cut without extension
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

    # Check the ends that lie on a pin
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
        set on_pin 0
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
              set on_pin 1
              set pin_shape [list $x0 $y0 $x1 $y1]
            }
          }
        }
        if {!$on_pin} {
          continue
        }

        # Look for a worker that holds the end without an access point
        # The engines' pins keep no access points in the database, so their whole shape must lie in the worker.
        if {!$known} {
          set stranded 1
        }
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
        incr stubs
        puts "eco: [$net getName] ends on [$inst getName]/[[$iterm getMTerm] getName] away from its access points"
        break
      }
    }
  }
  puts "eco: $stubs nets with wire ends stranded on pins"

  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $touched] nets routed again"
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
  # The router can still stop on a pin without an access point (DRT-1231): that pin's net is freed as well and the
  # route run again, at most ECO_ROUTE_TRIES times
  set tries 0
  while 1 {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter $end_iteration \
                         -verbose 1} message]
    set text [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    incr tries
    set freed 0
    # The router prints names as the database keeps them, escapes included, and a port as PIN/name
    foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
      set slash [string last / $pin]
      set owner [string range $pin 0 [expr {$slash - 1}]]
      set term [string range $pin [expr {$slash + 1}] end]
      set net NULL
      if {$owner eq "PIN"} {
        set bterm [$block findBTerm $term]
        if {$bterm ne "NULL"} {
          set net [$bterm getNet]
        }
      } elseif {[set inst [$block findInst $owner]] ne "NULL" && [set iterm [$inst findITerm $term]] ne "NULL"} {
        set net [$iterm getNet]
      }
      puts "eco: $pin on net [expr {$net ne "NULL" ? [$net getName] : "none"}] has no access point"
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr freed
      }
    }
    puts "eco: detailed route stopped ($message); $freed more nets freed"
    if {!$freed || $tries >= $::env(ECO_ROUTE_TRIES)} {
      utl::error FLW 702 "eco: detailed route failed: $message"
    }
  }
}

# Fill and connect
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The final report and GDS read the ECO's database as the fill stage's
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
