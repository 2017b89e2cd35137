# Timing ECO on the routed top by threshold-voltage swaps
#
# The last setup, hold and slew misses of a routed top are mended here without moving a cell or a wire: each change
# swaps a cell for its twin of another threshold flavour (RVT, LVT and SLVT share their layouts, pins and
# footprints), so the routing stays as it is and only the merged GDS changes. The design is timed as sign-off
# times it: the functional mode's constraints and the extracted parasitics of the finish stage at each corner
# (the flow's final report from them matched sign-off's setup and hold to 0.01 ps on the seventh pass).
#
# Setup and slew (slow corner): the combinational cells of every path under ECO_SETUP_MARGIN ps and the drivers of
# the pins over their slew limit take SLVT, and a cell keeps its swap only if the hold slack through it at the fast
# corner stays at least ECO_HOLD_MARGIN ps. Up to ECO_VT_ROUNDS rounds.
# Hold (fast corner): the cells of each path under ECO_HOLD_MARGIN take RVT, then in a second round one flavour
# slower than their own, and keep it only if the setup slack through them stays at least ECO_SETUP_MARGIN.
# Clock gates (ECO_CLOCK_GATES = 1, A0 only): a gate whose enable is under ECO_SETUP_MARGIN ps at the slow corner
# takes its SLVT twin, whose setup time is about 20 ps shorter (ICGx1: 57 ps against 34 ps at the slow corner,
# fastest slews), and keeps it only if the design's worst hold slack at the fast corner stays at least
# ECO_HOLD_MARGIN ps or does not get worse. In the ninth pass the collector's output gate was 4.1 ps short at its
# enable in the flat own check: cand_ready enters at the south edge's centre and reaches the gate 85 um east in the
# spine, and the gate's clock pin comes 164 ps earlier than the registers' that the port's budget counts from.
# Revision B0 keeps the clock network frozen, so its run leaves the gates as they are.
# Clock skew (ECO_SKEW = 1, A0 only): clock buffers at the ends of the skew through the hierarchy change flavour
# (below).
# Clock pin slew (ECO_CLOCK_SLEW, A0 only): the clock buffers that drive register clock pins over the clock pin limit
# take SLVT (below).
# Other sequential cells and the rest of the clock tree keep their flavours. The database is written as the fill stage's, so
# that the finish stage extracts, reports and merges it again.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
proc read_parasitics {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SPEF)
  }
}
read_parasitics
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
read_parasitics

set setup_corner [lindex $::env(CORNERS) 0]
set hold_corner [lindex $::env(CORNERS) 1]
# Margins in ps, the libraries' time unit
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set flavours {R L SL}

# The pins over their slew limit, from the checks' report
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}
proc summary {label} {
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  puts [format "eco-vt %s: worst setup %.1f ps, worst hold %.1f ps, %d pins over their slew limit" $label \
    $setup $hold [llength [slew_violators]]]
}

# The twin of a master in another flavour, or "" if the library has none
proc twin {master flavour} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem own]} {
    return ""
  }
  if {$own eq $flavour} {
    return ""
  }
  set cell [get_lib_cells -quiet */$stem$flavour]
  if {![llength $cell]} {
    return ""
  }
  return [get_full_name [lindex $cell 0]]
}

# Cells that may be swapped: combinational standard cells outside the clock network
proc swappable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    return 0
  }
  set name [$master getName]
  if {[string match SDF* $name] || [string match DFF* $name] || [string match ICG* $name]
      || [string match DLL* $name] || [string match DHL* $name]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  foreach pin [get_pins -of_objects [dict get $::sta_of $inst] -filter "direction == output"] {
    if {[llength [get_property $pin clocks]]} {
      return 0
    }
  }
  return 1
}

# The database instance of a timing instance, kept both ways. Names are not used to find them again: the database
# escapes the brackets of generate blocks, and a timing name with brackets reads as a pattern.
set sta_of {}
proc sta_inst {cell} {
  set inst [sta::sta_to_db_inst $cell]
  dict set ::sta_of $inst $cell
  return $inst
}

# The worst slack through an instance's output pins
proc output_slack {inst kind} {
  set worst 1e6
  foreach pin [get_pins -of_objects [dict get $::sta_of $inst] -filter "direction == output"] {
    set slack [get_property $pin [expr {$kind eq "max" ? "slack_max" : "slack_min"}]]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# The instances on a timing path, launch and capture registers left out
proc path_insts {path} {
  set insts {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    # an output port has no cell
    if {[catch {get_cells -of_objects $pin} cell] || ![llength $cell]} {
      continue
    }
    set inst [sta_inst $cell]
    if {$inst ne "NULL" && [lsearch -exact $insts $inst] < 0} {
      lappend insts $inst
    }
  }
  return $insts
}

set changes {}
# Swap an instance's master, list the change and mark the instance with its reason, which the B0 change note
# (eco/changes.tcl) reads as b0_reason
proc swap {inst master reason} {
  upvar changes changes
  set before [[$inst getMaster] getName]
  replace_cell [dict get $::sta_of $inst] [lindex [split $master /] end]
  lappend changes [list [$inst getName] $before [[$inst getMaster] getName] $reason]
  set property [odb::dbStringProperty_find $inst b0_reason]
  if {$property eq "NULL"} {
    odb::dbStringProperty_create $inst b0_reason "$reason, threshold-voltage swap"
  } else {
    $property setValue "$reason, threshold-voltage swap"
  }
}

# Undo a swap and take it off the list
proc unswap {inst before} {
  upvar #0 changes changes
  replace_cell [dict get $::sta_of $inst] $before
  set last [lindex [lsearch -all -exact -index 0 $changes [$inst getName]] end]
  set changes [lreplace $changes $last $last]
}

summary "before"

# Swaps are made in batches, each from one consistent timing of the design: the paths of a timing are stale once a
# cell is swapped, and incremental timing after many swaps read up to 600 ps wrong on the seventh pass. After each
# batch the parasitics are read again, which times the whole design afresh, and a swap whose cell then breaks its
# margin is undone.
proc retime {} {
  read_parasitics
}
proc worst_insts {kind corner margin count} {
  set paths [find_timing_paths -path_delay $kind -corner $corner -group_path_count $count -endpoint_path_count 1 \
    -slack_max $margin -sort_by_slack]
  # Every path is read before any other query, which can leave the paths stale
  set found {}
  foreach path $paths {
    foreach inst [path_insts $path] {
      dict set found $inst 1
    }
  }
  set insts {}
  foreach inst [dict keys $found] {
    if {[swappable $inst]} {
      lappend insts $inst
    }
  }
  return [list [llength $paths] $insts]
}
# Time the design afresh after a batch, undo each swap whose cell is then under the margin on the other side
# (kind min: hold, max: setup), and return how many were undone
proc settle {batch kind margin} {
  retime
  set undone 0
  foreach entry $batch {
    lassign $entry inst before
    if {[output_slack $inst $kind] < $margin} {
      unswap $inst $before
      incr undone
    }
  }
  if {$undone} {
    retime
  }
  return $undone
}
# Swap a batch of clock buffers (a list of instance and master), time the design afresh, and undo the whole batch
# if the design's worst hold slack at the fast corner is then under ECO_SKEW_HOLD_MARGIN ps and worse than before
proc clock_batch {moves reason label kept} {
  upvar #0 changes changes
  set hold_before [expr {[sta::worst_slack_cmd min] * 1e12}]
  set batch {}
  foreach move $moves {
    lassign $move inst master
    lappend batch [list $inst [[$inst getMaster] getName]]
    swap $inst $master $reason
  }
  retime
  set hold_after [expr {[sta::worst_slack_cmd min] * 1e12}]
  set names [join [lmap entry $batch {[lindex $entry 0] getName}] {, }]
  if {$hold_after < $::env(ECO_SKEW_HOLD_MARGIN) && $hold_after < $hold_before} {
    foreach entry $batch {
      unswap {*}$entry
    }
    retime
    puts [format "%s: %s undone, worst hold %.1f ps against %.1f ps" $label $names $hold_after $hold_before]
  } else {
    puts "$label: $names $kept"
  }
}
proc flavour_of {inst} {
  return [lindex [split [[$inst getMaster] getName] _] end]
}

# Clock gates whose enable misses the setup margin: to SLVT, kept if hold holds
if {[info exists ::env(ECO_CLOCK_GATES)] && $::env(ECO_CLOCK_GATES)} {
  set paths [find_timing_paths -path_delay max -corner $setup_corner -group_path_count 200 -endpoint_path_count 1 \
    -slack_max $setup_margin -sort_by_slack]
  set gates {}
  foreach path $paths {
    set pin [get_property $path endpoint]
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]]} {
      set inst [sta_inst $cell]
      if {[lsearch -exact $gates $inst] < 0} {
        lappend gates $inst
      }
    }
  }
  set hold_before [expr {[sta::worst_slack_cmd min] * 1e12}]
  set batch {}
  foreach inst $gates {
    set master [twin [[$inst getMaster] getName] SL]
    if {$master ne ""} {
      lappend batch [list $inst [[$inst getMaster] getName]]
      swap $inst $master setup
    }
  }
  retime
  set hold_after [expr {[sta::worst_slack_cmd min] * 1e12}]
  if {[llength $batch] && $hold_after < $hold_margin && $hold_after < $hold_before} {
    foreach entry $batch {
      unswap {*}$entry
    }
    retime
    puts [format "eco-vt: %d clock gates to SLVT undone, worst hold %.1f ps against %.1f ps" [llength $batch] \
      $hold_after $hold_before]
  } else {
    puts "eco-vt: [llength $batch] clock gates to SLVT ([join [lmap entry $batch {[lindex $entry 0] getName}] {, }])"
  }
  summary "after the clock gates"
}

# Clock skew through the hierarchy (ECO_SKEW = 1, A0 only): the own check times the engines' registers flat, from the
# earliest register of the top or of an engine to the latest. Here the engines are their timing views, so an
# engine's registers are estimated from its clock pin's arrival plus ECO_ENGINE_CLOCK_INSIDE (the pin's earliest
# and latest register at the slow corner, read from the own check). In the tenth pass the engines' clock pins
# arrived 251.5 to 301.2 ps at the slow corner once routed, where the clock tree stage had them within 26.5 ps: the
# latest, u_engine_3, hangs on about 50 ps of wire between its tap repeater and its buffer, and the own check read
# 103.1 ps, from a header register at 412.4 ps to u_engine_3's latest register at 515.5 ps. No wire can move here,
# so while the estimate is over ECO_SKEW_TARGET ps: if the latest register is an engine's, the buffers that drive
# only that engine's clock pin take SLVT; if the earliest is a top register, its leaf buffer, when it drives only
# register clock pins, takes the next slower flavour. Each move is kept only if the design's worst hold slack at
# the fast corner stays at least ECO_SKEW_HOLD_MARGIN ps or does not get worse: revision B0, made from this
# database with 5 ps more hold uncertainty and its clock network frozen, needs that much more.
proc skew_estimate {} {
  lassign $::env(ECO_ENGINE_CLOCK_INSIDE) inside_min inside_max
  set lo 1e9
  set hi -1e9
  set lo_pin ""
  set hi_pin ""
  foreach pin $::skew_register_pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} {
      continue
    }
    if {$arrival < $lo} {
      set lo $arrival
      set lo_pin $pin
    }
    if {$arrival > $hi} {
      set hi $arrival
      set hi_pin $pin
    }
  }
  foreach pin $::skew_engine_pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival + $inside_min < $lo} {
      set lo [expr {$arrival + $inside_min}]
      set lo_pin $pin
    }
    if {$arrival + $inside_max > $hi} {
      set hi [expr {$arrival + $inside_max}]
      set hi_pin $pin
    }
  }
  return [list [expr {$hi - $lo}] $lo $lo_pin $hi $hi_pin]
}
# The buffer that drives a pin's net, if it is a buffer or an inverter
proc clock_driver {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net]} {
    return ""
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    return ""
  }
  set cell [get_cells -of_objects $driver]
  if {![regexp {^(BUF|INV)} [get_property $cell ref_name]]} {
    return ""
  }
  return $cell
}
proc net_loads {pin} {
  set net [get_nets -quiet -of_objects $pin]
  return [get_pins -quiet -of_objects $net -filter "direction == input"]
}
if {[info exists ::env(ECO_SKEW)] && $::env(ECO_SKEW)} {
  set skew_register_pins {}
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match u_engine_* [get_full_name $cell]] || [string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    if {$::env(ECO_SKEW_CLOCK) ni [lmap clock [get_property $pin clocks] {get_property $clock name}]} {
      continue
    }
    lappend skew_register_pins $pin
  }
  set skew_engine_pins [get_pins u_engine_*/clk]
  set done {}
  for {set round 1} {$round <= $::env(ECO_SKEW_ROUNDS)} {incr round} {
    lassign [skew_estimate] skew lo lo_pin hi hi_pin
    puts [format "eco-vt skew: round %d, estimate %.1f ps, from %s (%.1f ps) to %s (%.1f ps)" $round $skew       [get_full_name $lo_pin] $lo [get_full_name $hi_pin] $hi]
    if {$skew <= $::env(ECO_SKEW_TARGET)} {
      break
    }
    # The move: the late engine's own buffers to SLVT, or the early register's leaf one flavour slower
    set moves {}
    if {[lsearch -exact $skew_engine_pins $hi_pin] >= 0 && ![dict exists $done [get_full_name $hi_pin]]} {
      dict set done [get_full_name $hi_pin] 1
      set pin $hi_pin
      while {[llength [net_loads $pin]] == 1 && [set cell [clock_driver $pin]] ne ""} {
        set inst [sta_inst $cell]
        set master [twin [[$inst getMaster] getName] SL]
        if {$master ne ""} {
          lappend moves [list $inst $master]
        }
        set pin [get_pins -of_objects $cell -filter "direction == input"]
      }
    } elseif {[lsearch -exact $skew_engine_pins $lo_pin] < 0 && [set cell [clock_driver $lo_pin]] ne ""} {
      set inst [sta_inst $cell]
      if {![dict exists $done [$inst getName]]} {
        dict set done [$inst getName] 1
        set leaf 1
        foreach load [net_loads $lo_pin] {
          if {[lsearch -exact $skew_register_pins $load] < 0} {
            set leaf 0
          }
        }
        set own [lsearch -exact $flavours [flavour_of $inst]]
        if {$leaf && $own > 0} {
          lappend moves [list $inst [twin [[$inst getMaster] getName] [lindex $flavours [expr {$own - 1}]]]]
        }
      }
    }
    if {![llength $moves]} {
      puts "eco-vt skew: no move left at the estimate's ends"
      break
    }
    clock_batch $moves skew "eco-vt skew" swapped
  }
  summary "after the skew moves"
}

# Clock pin slew (ECO_CLOCK_SLEW ps at the slow corner, 0 to leave out; A0 only, since revision B0 keeps the clock
# network frozen): sign-off holds every register clock pin to 60 ps at the typical corner, where a clock wire's
# slew is about a tenth under the slow corner's (twelfth pass: 60.9 ps at TT and 66.7 ps at SS at the three far
# sinks of the collector's split leaf clkleaf_split_3, 88 um from their buffer; the next pins 50.6 and 55.2 ps), so
# the slow corner's slew is held to the typical limit here. A clock buffer or inverter that drives a register clock
# pin over it takes its SLVT twin, with the same footprint, pins and wires and a sharper edge into the wire (that
# leaf: 60.9 to 59.5 ps at TT, timed on the sign-off's database and parasitics with the twin in place). The move is
# kept only if the design's worst hold slack at the fast corner stays at least ECO_SKEW_HOLD_MARGIN ps or does not
# get worse, as for the skew moves.
if {[info exists ::env(ECO_CLOCK_SLEW)] && $::env(ECO_CLOCK_SLEW) > 0} {
  set moves {}
  set seen {}
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $::env(ECO_CLOCK_SLEW)} {
      continue
    }
    set cell [clock_driver $pin]
    if {$cell eq ""} {
      puts [format "eco-vt clock slew: %s at %.1f ps, not driven by a buffer or inverter" [get_full_name $pin] $slew]
      continue
    }
    puts [format "eco-vt clock slew: %s at %.1f ps, driven by %s" [get_full_name $pin] $slew [get_full_name $cell]]
    set inst [sta_inst $cell]
    if {[dict exists $seen [$inst getName]]} {
      continue
    }
    dict set seen [$inst getName] 1
    set master [twin [[$inst getMaster] getName] SL]
    if {$master ne ""} {
      lappend moves [list $inst $master]
    }
  }
  if {[llength $moves]} {
    clock_batch $moves "clock slew" "eco-vt clock slew" "to SLVT"
    foreach pin [all_registers -clock_pins] {
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > $::env(ECO_CLOCK_SLEW)} {
        puts [format "eco-vt clock slew: %s still at %.1f ps" [get_full_name $pin] $slew]
      }
    }
  }
  summary "after the clock slew moves"
}

# Setup and slew: cells to SLVT, each kept if its hold margin holds
set tried {}
for {set round 1} {$round <= $::env(ECO_VT_ROUNDS)} {incr round} {
  lassign [worst_insts max $setup_corner $setup_margin 2000] endpoints insts
  set reasons {}
  foreach inst $insts {
    dict set reasons $inst setup
  }
  foreach pin_name [slew_violators] {
    set net [get_nets -quiet -of_objects [get_pins -quiet $pin_name]]
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set inst [sta_inst [get_cells -of_objects $driver]]
      if {$inst ne "NULL" && [swappable $inst] && ![dict exists $reasons $inst]} {
        dict set reasons $inst slew
      }
    }
  }
  set batch {}
  dict for {inst reason} $reasons {
    if {[dict exists $tried $inst]} {
      continue
    }
    dict set tried $inst 1
    set master [twin [[$inst getMaster] getName] SL]
    if {$master ne ""} {
      lappend batch [list $inst [[$inst getMaster] getName]]
      swap $inst $master $reason
    }
  }
  set undone [settle $batch min $hold_margin]
  puts "eco-vt: round $round, $endpoints setup endpoints under the margin, [llength $batch] cells to SLVT, $undone undone for hold"
  summary "after round $round"
  if {[llength $batch] == $undone} {
    break
  }
}

# Hold: cells of the failing paths to the slowest flavour that keeps their setup margin
for {set round 1} {$round <= 2} {incr round} {
  lassign [worst_insts min $hold_corner $hold_margin 500] endpoints insts
  if {!$endpoints} {
    break
  }
  set batch {}
  foreach inst $insts {
    set own [lsearch -exact $flavours [flavour_of $inst]]
    if {$own <= 0} {
      continue
    }
    set slower [lindex $flavours [expr {$round == 1 ? 0 : $own - 1}]]
    set master [twin [[$inst getMaster] getName] $slower]
    if {$master ne "" && [output_slack $inst max] >= $setup_margin} {
      lappend batch [list $inst [[$inst getMaster] getName]]
      swap $inst $master hold
    }
  }
  set undone [settle $batch max $setup_margin]
  puts "eco-vt: hold round $round, $endpoints endpoints under the margin, [llength $batch] cells slower, $undone undone for setup"
  summary "after hold round $round"
}

# The database as the fill stage's, then the list of changes, which marks the stage as done
orfs_write_db $::env(ECO_OUT_ODB)
set list [open $::env(REPORTS_DIR)/eco_vt_changes.txt w]
puts $list "# instance, master before, master after, reason (written by flow/cluster/eco_vt.tcl)"
foreach change $changes {
  puts $list [string map {\\ {}} [join $change "\t"]]
}
close $list
puts "eco-vt: [llength $changes] swaps, listed in $::env(REPORTS_DIR)/eco_vt_changes.txt"
