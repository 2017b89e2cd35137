# B0 instance count

# The count runs one timing session for each sign-off mode, because each mode's SDC stands alone.
# Run without B0_MODE, the script starts itself once per mode, then joins the results.
proc setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}
set odb_file [setting B0_ODB $::env(RESULTS_DIR)/6_final.odb]
set spef_file [setting B0_SPEF $::env(RESULTS_DIR)/6_final.spef]
set modes [setting B0_MODES {func shift}]
set slew_limit [setting B0_SLEW_PS 110]
set hold_uncertainty [setting B0_HOLD_UNCERTAINTY_PS 10]
set hold_slack [setting B0_HOLD_SLACK_PS 10]
set hold_buffer [setting B0_HOLD_BUFFER BUFx2_ASAP7_75t_R]
set limit_pct [setting B0_LIMIT_PCT 3]
set report_file [setting B0_REPORT $::env(REPORTS_DIR)/6_b0_count.rpt]

# Worker: one mode
if {[info exists ::env(B0_MODE)]} {
  set mode $::env(B0_MODE)
  source $::env(SCRIPTS_DIR)/util.tcl
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $odb_file
  source [expr {[info exists ::env(LAYER_PARASITICS_FILE)] ? $::env(LAYER_PARASITICS_FILE) : $::env(SET_RC_TCL)}]
  set ::clock_tree_built 1

  # Read the SPEF before the SDC, so the port delays count from the extracted mean arrival,
  # and again after it, so the SDC's loads are timed
  proc read_parasitics {spef_file} {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $spef_file
    }
  }
  read_parasitics $spef_file
  read_sdc constraints/$::env(DESIGN_NAME)_$mode.sdc
  set_propagated_clock [all_clocks]
  read_parasitics $spef_file
  set_clock_uncertainty -hold $hold_uncertainty [all_clocks]

  # List data nets over the slew limit, at any corner
  set block [ord::get_db_block]
  set slew_nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver ""
    set worst 0.0
    foreach iterm [$net getITerms] {
      set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {$pin eq "NULL"} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getName]
        if {[sta::is_clock $pin]} {
          set driver "clock"
          break
        }
      } elseif {[$iterm isInputSignal]} {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        set worst [expr {max($worst, [get_property [sta::find_pin [$bterm getName]] slew_max])}]
      } elseif {$driver eq ""} {
        set driver "port"
      }
    }
    if {$driver ne "clock" && $worst > $slew_limit} {
      puts [format "B0 slew %s %s %.1f" [$net getName] $driver $worst]
      incr slew_nets
    }
  }

  # Measure the hold buffer's delay at the fast corner, on the copies already placed
  set delays {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $hold_buffer} {
      continue
    }
    set input [get_property [sta::find_pin [$inst getName]/A] arrival_min_rise]
    set output [get_property [sta::find_pin [$inst getName]/Y] arrival_min_rise]
    if {$input ne "" && $output ne "" && $output > $input} {
      lappend delays [expr {$output - $input}]
    }
  }
  if {![llength $delays]} {
    utl::error FLW 951 "B0 count: no timed $hold_buffer to measure a hold buffer's delay on."
  }
  set buffer_delay [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
  puts [format "B0 buffer %s %.2f %d" $hold_buffer $buffer_delay [llength $delays]]

  # List hold endpoints under the slack, each with the buffers that would close it
  set ends [find_timing_paths -path_delay min -slack_max $hold_slack -group_path_count 1000000 -endpoint_path_count 1]
  foreach end $ends {
    set slack [sta::time_sta_ui [$end slack]]
    set buffers [expr {int(ceil(($hold_slack - $slack) / $buffer_delay))}]
    puts [format "B0 hold %s %.2f %d" [get_full_name [$end pin]] $slack $buffers]
  }

  # Count the level's own instances, without fill, decap and taps
  set instances 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ni {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      incr instances
    }
  }
  puts "B0 instances $instances"
  puts "B0 done $mode: $slew_nets nets over $slew_limit ps, [llength $ends] hold endpoints under $hold_slack ps"
  exit 0
}

# Run each mode
set slew {}
set hold {}
set instances 0
foreach mode $modes {
  puts "B0 count: $mode mode, $odb_file with $spef_file"
  set ::env(B0_MODE) $mode
  if {[catch {exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) [info script] 2>@1} output]} {
    puts $output
    utl::error FLW 952 "B0 count: the $mode session failed."
  }
  set done 0
  foreach line [split $output "\n"] {
    if {![string match "B0 *" $line]} {
      continue
    }
    switch -- [lindex $line 1] {
      slew {
        dict set slew [lindex $line 2] [lrange $line 3 end]
      }
      hold {
        lassign [lrange $line 2 end] pin slack buffers
        if {![dict exists $hold $pin] || [lindex [dict get $hold $pin] 1] < $buffers} {
          dict set hold $pin [list $slack $buffers]
        }
      }
      buffer {
        puts [format "B0 count: %s takes %.1f ps at the fast corner (mean of %d)" {*}[lrange $line 2 end]]
      }
      instances {
        set instances [lindex $line 2]
      }
      done {
        puts "B0 count: [lrange $line 2 end]"
        set done 1
      }
      default {
        utl::error FLW 953 "B0 count: unread line from the $mode session: $line"
      }
    }
  }
  if {!$done || !$instances} {
    puts $output
    utl::error FLW 954 "B0 count: the $mode session ended without its counts."
  }
}
unset ::env(B0_MODE)

# Map each miss to the instances its fix touches: one resized driver or added buffer for
# each net over the slew limit, and the buffers that close each hold endpoint. Endpoints
# that could share a buffer are counted apart, so the figure is an upper bound.
set hold_buffers 0
dict for {pin entry} $hold {
  incr hold_buffers [lindex $entry 1]
}
set touched [expr {[dict size $slew] + $hold_buffers}]
set allowed [expr {int(floor($limit_pct / 100.0 * $instances))}]

set output [open $report_file w]
puts $output "B0 count of $odb_file, modes $modes"
puts $output "Slew limit $slew_limit ps, hold uncertainty $hold_uncertainty ps, hold slack under $hold_slack ps"
puts $output ""
puts $output "Nets over the slew limit (driver, worst slew in ps)"
dict for {net entry} $slew {
  puts $output "  $net $entry"
}
puts $output ""
puts $output "Hold endpoints (slack in ps, buffers)"
dict for {pin entry} $hold {
  puts $output "  $pin $entry"
}
set figure [format "B0 count: %d instances (%d nets over %s ps, %d buffers at %d hold endpoints) of %d, %.2f%%, limit %s%% (%d)" \
  $touched [dict size $slew] $slew_limit $hold_buffers [dict size $hold] $instances \
  [expr {100.0 * $touched / $instances}] $limit_pct $allowed]
puts $output ""
puts $output $figure
close $output
puts $figure
puts "B0 count: lists in $report_file"

if {$touched > $allowed} {
  utl::error FLW 955 "B0 count: $touched instances exceed $limit_pct% of the level's $instances."
}
puts "B0 count: within the limit"
