# Clock tree completion

global engine_clock_pins
set block [ord::get_db_block]
set corner [lindex $::env(CORNERS) 0]
source $::env(CLUSTER_FLOW)/tree_nets.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Drop the double spacing on short clock nets
# The tree builder gives every root net double spacing, also the short ones behind each clock gate, and the
# header's gated roots (40 to 50 um each), packed together, held most of the fourth pass's router markers. Only
# nets that span more than CLOCK_NDR_SPAN um keep the rule.
set kept_ndr 0
set dropped_ndr 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  set span [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  if {$span < $::env(CLOCK_NDR_SPAN)} {
    $net setNonDefaultRule NULL
    incr dropped_ndr
  } else {
    incr kept_ndr
  }
}
puts "clock tree: double spacing kept on $kept_ndr nets, dropped on $dropped_ndr short nets"

# Read the engine's insertion delay from its timing view, midway between its shortest and longest clock paths
set view [lsearch -inline -glob $::env(SLOW_LIB_FILES) *pf_engine_slow.lib]
if {$view eq ""} {
  utl::error FLW 151 "clock tree: no engine timing view among the slow corner's libraries"
}
set file [open $view]
set text [read $file]
close $file
set start [string first {pin("clk")} $text]
set clock_pin [string range $text $start [string first {pin(} $text [expr {$start + 1}]]]
if {$start < 0
    || ![regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $clock_pin -> shortest]
    || ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $clock_pin -> longest]} {
  utl::error FLW 152 "clock tree: no clock tree paths on the clk pin of $view"
}
set insertion [expr {($shortest + $longest) / 2.0}]
set target [mean_clock_arrival clk $corner]
puts [format "clock tree: registers' mean arrival %.1f ps at the %s corner, engine insertion %.1f ps" \
  $target $corner $insertion]

# Collect the tree's buffered nets
set tree [tree_nets $corner]
puts "clock tree: [llength $tree] buffered nets"

# Return the tree nets whose estimated arrival at a buffer at x y is nearest the goal, best first, each with its
# estimate. The estimate adds the buffer's delay and an Elmore delay of an M5 wire from the tree buffer.
proc rank {tree x y goal count} {
  set ranked {}
  foreach candidate $tree {
    lassign $candidate net arrival tree_x tree_y
    set length [ord::dbu_to_microns [expr {abs($tree_x - $x) + abs($tree_y - $y)}]]
    set estimate [buffer_estimate $arrival $length]
    lappend ranked [list [expr {abs($estimate - $goal)}] $net $estimate]
  }
  return [lrange [lsort -real -index 0 $ranked] 0 [expr {$count - 1}]]
}

# Give each engine a clock buffer beside its pin, fed from the tree net that brings the engine's registers nearest
# the top registers' mean arrival
# The estimate alone left the engines' pins 7 to 60 ps late in the fourth pass, so the best few are each measured
# on the placement's parasitics and the nearest is kept. In the fifth pass the kept tree net was 30 to 40 um from
# the buffer on some engines and the buffer's input reached 262.8 ps of slew once routed, so a candidate counts only
# if the measured slew at the buffer's input is within ENGINE_TAP_SLEW ps; if none is, the one with the least slew
# is kept.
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
  set y [expr {$pin_y > ([$macro yMin] + [$macro yMax]) / 2 ? [$macro yMax] + $gap : [$macro yMin] - $gap - [$buffer_master getHeight]}]
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_engine_$count]
  $buffer setLocation $pin_x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_engine_$count]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net

  # measure the best few
  set goal [expr {$target - $insertion}]
  set best ""
  set steepest ""
  foreach candidate [rank $tree $pin_x $y $goal $::env(ENGINE_TAP_TRIALS)] {
    lassign $candidate distance tree_net estimate
    [$buffer findITerm A] connect $tree_net
    estimate_parasitics -placement
    set arrival [pin_arrival [$inst getName]/$pin_name $corner]
    set slew [get_property [get_pins [$buffer getName]/A] slew_max]
    puts [format "clock tree: %s from %s, estimated %.1f ps, measured %.1f ps for %.1f, input slew %.1f ps" \
      [$inst getName] [$tree_net getName] $estimate $arrival $goal $slew]
    if {$slew <= $::env(ENGINE_TAP_SLEW)
        && ($best eq "" || abs($arrival - $goal) < abs($best_arrival - $goal))} {
      set best $tree_net
      set best_arrival $arrival
      set best_slew $slew
    }
    if {$steepest eq "" || $slew < $steepest_slew} {
      set steepest $tree_net
      set steepest_arrival $arrival
      set steepest_slew $slew
    }
    [$buffer findITerm A] disconnect
  }
  if {$best eq ""} {
    utl::warn FLW 155 [format "clock tree: no tree net within %s ps of input slew for %s, least %.1f ps kept" \
      $::env(ENGINE_TAP_SLEW) [$inst getName] $steepest_slew]
    set best $steepest
    set best_arrival $steepest_arrival
    set best_slew $steepest_slew
  }
  [$buffer findITerm A] connect $best
  puts [format "clock tree: %s on %s through %s, measured at %.1f ps for %.1f, input slew %.1f ps" [$inst getName] \
    [$best getName] [$buffer getName] $best_arrival $goal $best_slew]
  incr count
}

# Read the constraints again so that the port delays count from the mean arrival of the built tree
set ::clock_tree_built 1
source $::env(CLUSTER_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Report where the engines' registers fall against the top's
foreach entry $engine_clock_pins {
  lassign $entry inst pin_name
  set arrival [pin_arrival [$inst getName]/$pin_name $corner]
  if {$arrival eq ""} {
    utl::error FLW 154 "clock tree: no clock arrival at [$inst getName]/$pin_name"
  }
  puts [format "clock tree: %s clock pin at %.1f ps, its registers at about %.1f ps against the top's %.1f ps" \
    [$inst getName] $arrival [expr {$arrival + $insertion}] [mean_clock_arrival clk $corner]]
}

# Repair setup, then hold to the margin
# The setup repair is capped lower than after placement, because with propagated clocks each move takes about twice
# as long. With the RTL at 1,570 failing endpoints it ran 150 moves a minute.
set_dont_use $::env(DONT_USE_CELLS)
set iterations [expr {[info exists ::env(CTS_REPAIR_ITERATIONS)] ? $::env(CTS_REPAIR_ITERATIONS) : 50}]
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_iterations $iterations -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -allow_setup_violations -verbose

# Legalize the new buffers in their fences
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
check_placement -verbose
estimate_parasitics -placement

# Report the tree and the timing after repair
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
