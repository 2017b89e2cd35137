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

# A clock gate whose output runs far to the root of its branch gets a stronger cell
# The dispatcher's head gate stands in the head fence, with the head_ok loop that computes its enable, and its
# registers in the east fence. In the sixth pass the tree put its branch's root 28.7 um from it (every other
# gate's output net spanned 2.8 um at most), its ICGx1 drove that wire with 62.6 ps of slew at FF, and that branch's
# registers were the late end of the top's 139.1 ps of clock skew at SS and the capture end of its 32 hold misses
# at FF.
set strong [[ord::get_db] findMaster $::env(CLOCK_GATE_STRONG)]
if {$strong eq "NULL"} {
  utl::error FLW 153 "clock tree: no master $::env(CLOCK_GATE_STRONG)"
}
set swapped 0
foreach inst [$block getInsts] {
  if {![string match ICGx1_* [[$inst getMaster] getName]]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  set span [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  if {$span > $::env(CLOCK_GATE_SPAN)} {
    $inst swapMaster $strong
    incr swapped
    puts [format "clock tree: %s drives %.1f um to its branch, now %s" [$inst getName] $span $::env(CLOCK_GATE_STRONG)]
  }
}
puts "clock tree: $swapped clock gates with output nets over $::env(CLOCK_GATE_SPAN) um take a stronger cell"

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

# Hang each engine on the tree, early by its insertion delay
source $::env(CLUSTER_FLOW)/engine_taps.tcl
engine_taps $engine_clock_pins [expr {$target - $insertion}] $corner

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
