# Engine clock tree completion

global sram_clock_pins
set block [ord::get_db_block]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# A leaf is ungated when the chain of tree buffers above it reaches the clock port
# without passing a clock gate
proc ungated {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return 0
    }
    set input "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input $iterm
      }
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 1
}

# Find the ungated leaf nets of the register tree and where their buffers stand
set leaves {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {[[[$iterm getInst] getMaster] isBlock] || $net eq "NULL" || [dict exists $leaves [$net getName]]} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "NULL" || ![ungated $net]} {
    continue
  }
  lassign [[$driver getInst] getLocation] x y
  dict set leaves [$net getName] [list $net $x $y]
}
if {![dict size $leaves]} {
  utl::error FLW 940 "Clock tree: no ungated leaf net found for the SRAM clock pins."
}

# Give each SRAM a clock buffer beside its clock pins and feed it from the tree net that
# clocks the SRAM nearest the registers' mean arrival at the slow corner. A pin hung straight
# on a distant leaf arrived up to 90 ps late, because its 25 fF load sits at the end of a long wire.
# The candidates are the nearest leaves and every net above them up to the clock port.
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set corner [lindex $::env(CORNERS) 0]
set target [mean_clock_arrival clk $corner]
puts [format "Clock tree: registers' mean arrival %.1f ps at the %s corner" $target $corner]

proc pin_arrival {iterm corner} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $rising clk $corner]} {
    utl::error FLW 941 "Clock tree: no clock arrival at [get_full_name $pin]."
  }
  return [sta::time_sta_ui [dict get $rising clk $corner]]
}

proc feeding_net {net} {
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    return "NULL"
  }
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

set buffer_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set sram_pins {}
foreach entry $sram_clock_pins {
  lassign $entry inst pin_name
  dict lappend sram_pins $inst $pin_name
}
set count 0
dict for {inst pin_names} $sram_pins {
  # Place the buffer just outside the macro's pin edge
  set iterm [$inst findITerm [lindex $pin_names 0]]
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set macro_box [$inst getBBox]
  if {$pin_x > ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set x [expr {[$macro_box xMax] + 2 * [$buffer_master getWidth]}]
  } else {
    set x [expr {[$macro_box xMin] - 3 * [$buffer_master getWidth]}]
  }
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_sram_$count]
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_sram_$count]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach pin_name $pin_names {
    [$inst findITerm $pin_name] connect $net
  }
  set input [$buffer findITerm A]
  incr count

  # Rank the nearest leaves and add the nets above them
  set ranked {}
  dict for {name leaf} $leaves {
    lassign $leaf leaf_net leaf_x leaf_y
    lappend ranked [list [expr {abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y)}] $leaf_net]
  }
  set candidates {}
  foreach pair [lrange [lsort -integer -index 0 $ranked] 0 2] {
    set candidate [lindex $pair 1]
    while {$candidate ne "NULL" && [llength [$candidate getBTerms]] == 0} {
      if {$candidate ni $candidates} {
        lappend candidates $candidate
      }
      set candidate [feeding_net $candidate]
    }
  }

  set best ""
  foreach candidate $candidates {
    $input connect $candidate
    set arrival [pin_arrival $iterm $corner]
    $input disconnect
    if {$best eq "" || abs($arrival - $target) < abs($best_arrival - $target)} {
      set best $candidate
      set best_arrival $arrival
    }
  }
  $input connect $best
  puts [format "Clock tree: %s on %s through [$buffer getName], arriving at %.1f ps" [$inst getName] [$best getName] $best_arrival]
}

# Read the constraints again so that the port delays count from the mean arrival of the built tree
set ::clock_tree_built 1
source $::env(ENGINE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup, then hold to the margin, and legalize the new buffers
repair_timing_helper
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# Report the tree and the timing after repair
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
