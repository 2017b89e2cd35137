# Engine clock taps
#
# Each engine gets a clock buffer beside its pin, fed from the tree net that brings the engine's registers nearest
# the top registers' mean arrival. The estimate alone left the engines' pins 7 to 60 ps late in the fourth pass, so
# the best few tree nets are each measured on the placement's parasitics. In the fifth pass the kept tree net was
# 30 to 40 um from the buffer on some engines, whose input reached 262.8 ps of slew once routed; and the earliest
# tree nets, which the corner engines need, lie 100 um and more from them, so that a direct tap is either late or
# slow. Where a direct tap's slew is over ENGINE_TAP_SLEW ps at the slow corner, the tree net is also tried through
# a repeater halfway between its driver and the buffer. Only taps within that slew count, and of those the one
# whose arrival is nearest the goal is kept; if none is, the one with the least slew is kept.

source $::env(CLUSTER_FLOW)/tree_nets.tcl

# Return the tree nets whose estimated arrival at a buffer at x y is nearest the goal, best first. The estimate adds
# the buffer's delay and an Elmore delay of an M5 wire from the tree buffer.
proc rank_tree_nets {tree x y goal count} {
  set ranked {}
  foreach candidate $tree {
    lassign $candidate net arrival tree_x tree_y
    set length [ord::dbu_to_microns [expr {abs($tree_x - $x) + abs($tree_y - $y)}]]
    set estimate [buffer_estimate $arrival $length]
    lappend ranked [list [expr {abs($estimate - $goal)}] $candidate $estimate]
  }
  return [lrange [lsort -real -index 0 $ranked] 0 [expr {$count - 1}]]
}

# Connect a buffer's input to a tree net, directly or through a new repeater at x y. Returns the repeater or "".
proc tap_connect {buffer tree_net repeated x y name} {
  if {!$repeated} {
    [$buffer findITerm A] connect $tree_net
    return ""
  }
  set block [ord::get_db_block]
  set repeater [odb::dbInst_create $block [$buffer getMaster] $name]
  $repeater setLocation $x $y
  $repeater setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$repeater findITerm A] connect $tree_net
  [$repeater findITerm Y] connect $net
  [$buffer findITerm A] connect $net
  return $repeater
}

# Undo tap_connect
proc tap_disconnect {buffer repeater} {
  [$buffer findITerm A] disconnect
  if {$repeater ne ""} {
    set net [[$repeater findITerm Y] getNet]
    [$repeater findITerm A] disconnect
    [$repeater findITerm Y] disconnect
    odb::dbInst_destroy $repeater
    odb::dbNet_destroy $net
  }
}

# Worst slew in ps at the slow corner over the tap's buffer inputs
proc tap_slew {buffer repeater} {
  set slew [get_property [get_pins [$buffer getName]/A] slew_max]
  if {$repeater ne ""} {
    set slew [expr {max($slew, [get_property [get_pins [$repeater getName]/A] slew_max])}]
  }
  return $slew
}

proc engine_taps {engine_clock_pins goal corner} {
  set block [ord::get_db_block]
  set tree [tree_nets $corner]
  puts "clock tree: [llength $tree] buffered nets"
  set buffer_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
  set count 0
  foreach entry $engine_clock_pins {
    lassign $entry inst pin_name
    set iterm [$inst findITerm $pin_name]
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

    # place the buffer in the spine, just clear of the engine's edge
    set macro [$inst getBBox]
    set gap [ord::microns_to_dbu 2.5]
    set y [expr {$pin_y > ([$macro yMin] + [$macro yMax]) / 2 ? [$macro yMax] + $gap
      : [$macro yMin] - $gap - [$buffer_master getHeight]}]
    set buffer [odb::dbInst_create $block $buffer_master clkbuf_engine_$count]
    $buffer setLocation $pin_x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_engine_$count]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $iterm connect $net

    # measure each candidate, direct and repeated
    set best ""
    set least ""
    foreach ranked [rank_tree_nets $tree $pin_x $y $goal $::env(ENGINE_TAP_TRIALS)] {
      lassign $ranked distance candidate estimate
      lassign $candidate tree_net tree_arrival tree_x tree_y
      set mid_x [expr {($tree_x + $pin_x) / 2}]
      set mid_y [expr {($tree_y + $y) / 2}]
      foreach repeated {0 1} {
        if {$repeated && [lindex $option 3] <= $::env(ENGINE_TAP_SLEW)} {
          # a repeater only adds delay to a direct tap whose slew is within the limit
          continue
        }
        set repeater [tap_connect $buffer $tree_net $repeated $mid_x $mid_y clkrep_engine_$count]
        estimate_parasitics -placement
        set arrival [pin_arrival [$inst getName]/$pin_name $corner]
        set slew [tap_slew $buffer $repeater]
        tap_disconnect $buffer $repeater
        set option [list $tree_net $repeated $arrival $slew]
        puts [format "clock tree: %s from %s%s, estimated %.1f ps, measured %.1f ps for %.1f, input slew %.1f ps" \
          [$inst getName] [$tree_net getName] [expr {$repeated ? " through a repeater" : ""}] $estimate $arrival \
          $goal $slew]
        if {$slew <= $::env(ENGINE_TAP_SLEW)
            && ($best eq "" || abs($arrival - $goal) < abs([lindex $best 2] - $goal))} {
          set best $option
        }
        if {$least eq "" || $slew < [lindex $least 3]} {
          set least $option
        }
      }
    }
    if {$best eq ""} {
      utl::warn FLW 155 [format "clock tree: no tap within %s ps of input slew for %s, least %.1f ps kept" \
        $::env(ENGINE_TAP_SLEW) [$inst getName] [lindex $least 3]]
      set best $least
    }
    lassign $best tree_net repeated arrival slew
    set candidate [lsearch -inline -index 0 $tree $tree_net]
    lassign $candidate tree_net tree_arrival tree_x tree_y
    tap_connect $buffer $tree_net $repeated [expr {($tree_x + $pin_x) / 2}] [expr {($tree_y + $y) / 2}] \
      clkrep_engine_$count
    puts [format "clock tree: %s on %s%s through %s, measured at %.1f ps for %.1f, input slew %.1f ps" \
      [$inst getName] [$tree_net getName] [expr {$repeated ? " and a repeater" : ""}] [$buffer getName] $arrival \
      $goal $slew]
    incr count
  }
}
