# Placed and routed design report

# Settings from the environment: the stage's database, the mode's SDC, where to write, and for a
# stage after the clock tree, the tree flag and the extracted parasitics.
# The run fails on an unconstrained endpoint, an SDC name that matches nothing, a macro that is
# unplaced, overlapping or outside the core, or a cell without a supply.
set odb_file [expr {[info exists ::env(REPORT_ODB)] ? $::env(REPORT_ODB) : "$::env(RESULTS_DIR)/3_place.odb"}]
set sdc_file [expr {[info exists ::env(REPORT_SDC)] ? $::env(REPORT_SDC) : "constraints/$::env(DESIGN_NAME)_func.sdc"}]
set report_file [expr {[info exists ::env(REPORT_FILE)] ? $::env(REPORT_FILE) : "$::env(REPORTS_DIR)/3_place_report.rpt"}]
set spef_file [expr {[info exists ::env(REPORT_SPEF)] ? $::env(REPORT_SPEF) : ""}]
set ::clock_tree_built [expr {[info exists ::env(REPORT_CLOCK_TREE)] ? $::env(REPORT_CLOCK_TREE) : 0}]
set path_count 20
set faults {}

source $::env(SCRIPTS_DIR)/util.tcl

# Load the design at every corner
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $odb_file
source [expr {[info exists ::env(LAYER_PARASITICS_FILE)] ? $::env(LAYER_PARASITICS_FILE) : $::env(SET_RC_TCL)}]

# Read the extracted parasitics at each corner, or estimate them from placement. The SPEF is
# read again after the SDC, because a load set later is timed wrongly until then.
proc read_parasitics {spef_file} {
  if {$spef_file eq ""} {
    estimate_parasitics -placement
    return
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef_file
  }
}
if {$::clock_tree_built} {
  read_parasitics $spef_file
}

# Read the mode's constraints, counting names that match nothing
sta::redirect_string_begin
read_sdc $sdc_file
set sdc_log [sta::redirect_string_end]
puts -nonewline $sdc_log
foreach line [split $sdc_log "\n"] {
  if {[regexp -nocase {not found|matches nothing|no valid} $line]} {
    lappend faults "SDC: $line"
  }
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
read_parasitics $spef_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set output [open $report_file w]
proc say {text} {
  global output
  puts $text
  puts $output $text
}
proc capture {command} {
  sta::redirect_string_begin
  uplevel 1 $command
  return [sta::redirect_string_end]
}

say "Design report: $odb_file with $sdc_file[expr {$spef_file eq "" ? ", placement parasitics" : ", $spef_file"}]"

# Count cells, threshold flavours and area
set cells 0
set slvt 0
set flops 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    set cell_area [expr {$cell_area + $area}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  if {[string match SDF* [$master getName]] || [string match DFF* [$master getName]]} {
    incr flops
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set plan_cells [expr {[info exists ::env(PLAN_CELLS)] ? $::env(PLAN_CELLS) : 22000}]
say [format "Cells: %d logic cells (%d flops), plan %d" $cells $flops $plan_cells]
say [format "SLVT: %d cells, %.1f%% (limit 35%%)" $slvt [expr {100.0 * $slvt / $cells}]]
say [format "Utilization: %.1f%% of a %.2f x %.2f um core (cells, taps and macros)" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]

# Check macros: placed, fixed, inside the core and apart
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      lappend faults "Macro [$inst getName] is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "Macro [$inst getName] lies outside the core"
    }
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {min([$a xMax], [$b xMax]) > max([$a xMin], [$b xMin]) && min([$a yMax], [$b yMax]) > max([$a yMin], [$b yMin])} {
      lappend faults "Macros [$first getName] and [$second getName] overlap"
    }
  }
}
say "Macros: [llength $macros] placed"

# Check supplies on every instance
set unpowered 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unpowered
      if {$unpowered <= 5} {
        lappend faults "Supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
}
say "Supply: $unpowered pins unconnected"

# Check constraints
set unconstrained [capture {check_setup -verbose -unconstrained_endpoints}]
set unconstrained_count 0
foreach line [split $unconstrained "\n"] {
  if {[regexp {There (?:is|are) ([0-9]+) unconstrained endpoint} $line -> count]} {
    set unconstrained_count $count
  }
}
if {$unconstrained_count} {
  lappend faults "$unconstrained_count unconstrained endpoints"
  say [string trim $unconstrained]
}
say "Constraints: $unconstrained_count unconstrained endpoints"

# Report setup at the slow corner
say ""
say "Setup at the slow corner"
say [string trim [capture {report_wns -max}]]
say [string trim [capture {report_tns -max}]]
say ""
say [capture {report_checks -path_delay max -scenes slow -group_path_count $path_count -endpoint_path_count 1 -format end}]
say [capture {report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew cap fanout} -digits 1}]

# Report hold, worst over the corners, then at the fast corner
say "Hold, [expr {$::clock_tree_built ? "propagated" : "ideal"}] clock"
say [string trim [capture {report_wns -min}]]
say [string trim [capture {report_tns -min}]]
say [capture {report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -format end}]

# Report slew against the SDC limit, then count the pins over the repair target
say ""
say [string trim [capture {report_check_types -max_slew -max_capacitance -max_fanout}]]
set repair_slew 110
set_max_transition $repair_slew [current_design]
set over [regexp -all {VIOLATED} [capture {report_check_types -max_slew -violators}]]
say "Slew: $over pins over the repair target of $repair_slew ps"

close $output

if {[llength $faults]} {
  foreach fault $faults {
    puts "FAULT: $fault"
  }
  utl::error FLW 930 "Design report found [llength $faults] faults."
}
puts "Design report: no faults"
