# Engine clock trim
#
# The clock tree stage hangs each engine on the tree net whose estimated arrival is nearest the goal (engine_taps.tcl),
# but only nets within reach of the engine's pin qualify, so the engines' pins still spread. In the ninth pass they
# spread over 46 ps at the clock tree stage (u_engine_6 and u_engine_2 at 255.7 ps, u_engine_7 at 301.6 ps), and
# once routed the engines' registers spread over 59 ps: with about 45 ps inside an engine, skew through the hierarchy
# was 104.1 ps at the slow corner (own check), from u_engine_6's earliest register to u_engine_7's latest, against
# 100 ps allowed.
#
# Each engine whose clock pin arrives more than the given spread (ps, slow corner, placement parasitics) ahead of
# the latest engine's gets one more buffer, a twin of its engine buffer, between that buffer and its pin, beside it.
# The later engines are left as they are, since a tap can only be made later here.

source $::env(CLUSTER_FLOW)/tree_nets.tcl

proc trim_engine_clocks {spread corner} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  # The engines' clock pins, each with its engine buffer and arrival
  set engines {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_engine_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    foreach iterm [$net getITerms] {
      if {[[$iterm getInst] getMaster] ne "NULL" && [[[$iterm getInst] getMaster] isBlock]} {
        set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set arrival [pin_arrival $pin $corner]
        if {$arrival eq ""} {
          utl::error FLW 170 "engine trim: no clock arrival at $pin"
        }
        lappend engines [list $pin $arrival $inst $iterm]
      }
    }
  }
  if {[llength $engines] != 8} {
    utl::error FLW 171 "engine trim: found [llength $engines] engine clock pins behind engine buffers, expected 8"
  }
  set latest [tcl::mathfunc::max {*}[lmap entry $engines {lindex $entry 1}]]
  set trimmed {}
  foreach entry $engines {
    lassign $entry pin arrival buffer iterm
    if {$latest - $arrival <= $spread} {
      continue
    }
    set name "[$buffer getName]_trim"
    set trim [odb::dbInst_create $block [$buffer getMaster] $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    set engine_net [[$buffer findITerm Y] getNet]
    [$buffer findITerm Y] disconnect
    [$buffer findITerm Y] connect $net
    [$trim findITerm A] connect $net
    [$trim findITerm Y] connect $engine_net
    lassign [$buffer getLocation] x y
    $trim setLocation $x $y
    $trim setPlacementStatus PLACED
    lappend trimmed [list $pin $arrival $name]
  }
  if {[llength $trimmed]} {
    global_connect
    estimate_parasitics -placement
  }
  foreach entry $trimmed {
    lassign $entry pin arrival name
    puts [format "engine trim: %s at %.1f ps, %.1f ps ahead of the latest engine; %s added, now %.1f ps" \
      $pin $arrival [expr {$latest - $arrival}] $name [pin_arrival $pin $corner]]
  }
  return [llength $trimmed]
}
