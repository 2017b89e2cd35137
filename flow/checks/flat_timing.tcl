# Flat timing session

# Usage: sta -no_init -no_splash -exit flow/checks/flat_timing.tcl from the project root, with the session's
# settings in the environment (flat_timing.py sets them): FLAT_TOP, FLAT_NETLISTS, FLAT_LIBS, FLAT_SPEF,
# FLAT_BLOCKS (INSTANCE_PATTERN=SPEF for each hardened block), FLAT_SDC, FLAT_MODE, FLAT_CORNER and FLAT_REPORT,
# FLAT_SCAN_ENABLE (the scan enable port) in a shift mode, and FLAT_TYPICAL_MACROS.
foreach name {FLAT_TOP FLAT_NETLISTS FLAT_LIBS FLAT_SPEF FLAT_SDC FLAT_MODE FLAT_CORNER FLAT_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FLAT error: $name is not set"
    exit 1
  }
}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set blocks [expr {[info exists ::env(FLAT_BLOCKS)] ? $::env(FLAT_BLOCKS) : ""}]
# FLAT_SPEF none times a level that is not routed yet. Its own nets then have no parasitics, and the session fails.
set level_spef [expr {$::env(FLAT_SPEF) eq "none" ? "" : $::env(FLAT_SPEF)}]
foreach file [concat $::env(FLAT_NETLISTS) $::env(FLAT_LIBS) $level_spef $::env(FLAT_SDC) \
    [lmap entry $blocks {lindex [split $entry =] 1}]] {
  if {![file exists $file]} {
    puts "FLAT error: no file $file"
    exit 1
  }
}

# Load the cells and the netlists
puts "FLAT progress: $mode $corner, reading [llength $::env(FLAT_LIBS)] Liberty files"
foreach file $::env(FLAT_LIBS) {
  read_liberty $file
}
foreach file $::env(FLAT_NETLISTS) {
  puts "FLAT progress: reading $file"
  read_verilog $file
}
link_design $::env(FLAT_TOP)

# Find each hardened block's instances
set block_spefs {}
foreach entry $blocks {
  lassign [split $entry =] pattern spef
  set instances [get_cells -quiet $pattern]
  if {![llength $instances]} {
    puts "FLAT error: no instance matches $pattern"
    exit 1
  }
  foreach inst $instances {
    lappend block_spefs [get_full_name $inst] $spef
  }
}

# Read the parasitics: the level's own, then each block's under its instance
proc read_parasitics {} {
  global block_spefs level_spef
  if {$level_spef ne ""} {
    read_spef $level_spef
  }
  foreach {path spef} $block_spefs {
    read_spef -path $path $spef
  }
}
puts "FLAT progress: reading $::env(FLAT_SPEF) and [expr {[llength $block_spefs] / 2}] block SPEF(s)"
read_parasitics

# Read the mode's constraints against the built tree, then the parasitics again for the SDC's loads
set ::clock_tree_built 1
puts "FLAT progress: reading $::env(FLAT_SDC)"
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# The SRAMs have one typical view for every corner, so their delays take twice the design's derate at every level,
# as the engine's own SDC gives them. The top's SDC does not name them, since it sees the engine only as a block.
foreach name [expr {[info exists ::env(FLAT_TYPICAL_MACROS)] ? $::env(FLAT_TYPICAL_MACROS) : ""}] {
  set masters [get_lib_cells -quiet */$name]
  if {![llength $masters]} {
    puts "FLAT error: no Liberty cell $name"
    exit 1
  }
  set_timing_derate -early -cell_delay 0.90 $masters
  set_timing_derate -late -cell_delay 1.10 $masters
}

read_parasitics

# Check that the shift mode times every scan flop's scan input for setup and hold
# OpenSTA passes no clock edge through an ICG cell whose SE pin is held at 1. A shift SDC that holds the scan enable
# port, rather than the scan flops' SE pins, leaves every register behind a clock gate untimed, and no slack shows it.
if {[info exists ::env(FLAT_SCAN_ENABLE)] && $::env(FLAT_SCAN_ENABLE) ne ""} {
  set scan_inputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name=~SDF*"] -filter "lib_pin_name==SI"]
  if {![llength $scan_inputs]} {
    puts "FLAT error: no scan flop in a shift mode"
    exit 1
  }
  set untimed {}
  foreach pin $scan_inputs {
    if {[get_property $pin slack_max] eq "INF" || [get_property $pin slack_min] eq "INF"} {
      lappend untimed [get_full_name $pin]
    }
  }
  puts "FLAT progress: [llength $scan_inputs] scan inputs, [llength $untimed] without a setup or hold path\
    (scan enable $::env(FLAT_SCAN_ENABLE))"
  if {[llength $untimed]} {
    foreach name [lrange $untimed 0 19] {
      puts "FLAT untimed $name"
    }
    puts "FLAT error: [llength $untimed] scan inputs are not timed in $mode"
    exit 1
  }
}

# Check that every net with a load is annotated
# Dummy clock loads and unread inputs drive nothing, so they have no parasitics to miss.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> drivers]} {
  puts "FLAT error: cannot read the annotation report"
  exit 1
}
set unannotated 0
foreach line [split $annotation "\n"] {
  set name [lindex $line 0]
  if {[llength $line] != 1} {
    continue
  }
  set pin [get_pins -quiet $name]
  set net [expr {$pin ne "" ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
  if {[catch {llength [get_pins -quiet -of_objects $net -filter "direction==input"]} loads]} {
    set loads 0
  }
  if {$loads} {
    incr unannotated
    if {$unannotated <= 20} {
      puts "FLAT unannotated $name drives $loads pins"
    }
  }
}
puts "FLAT annotation $mode $corner $unannotated $drivers"

# Report the worst setup and hold slack
set report [open $::env(FLAT_REPORT) w]
foreach {side name} {max setup min hold} {
  set slack [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set failing [llength [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
  puts [format "FLAT %s %s %s %.1f %.1f %d" $name $mode $corner $slack $total $failing]
  sta::redirect_string_begin
  report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
  puts $report [sta::redirect_string_end]
}
close $report

# Measure clock skew in the same session
if {[info exists ::env(FLAT_SKEW)] && $::env(FLAT_SKEW) ne ""} {
  source $::env(FLAT_SKEW)
}
puts "FLAT end $mode $corner"
exit 0
