# Pass-through nets released to the global route stage's slew repair
#
# The nets between two pass-through repeaters are dont_touch from placement on (passthru.tcl), so the stage's slew
# repair leaves them as they are. In the tenth pass (top13) the stage's extra rounds against the spine's overflow
# moved 23 hops over the two middle engine columns off M6 into the halo strips beside the spine (M2 and M4 at
# y = 180 to 182 um and 238 to 240 um, up to 94 um of M2), and 32 repeater inputs ended over A0's 160 ps at SS
# (worst 308.0 ps); B0 read 163 pins over 110 ps, most of them on these nets, end segments of up to 100 um among them.
# The strips also carry about 8,700 um of M2 and 7,000 um of M4 of other nets each (read from the routed DEF), so
# they cannot be closed to all nets.
#
# Here the stage's slew repair is wrapped: before it, every held net whose worst load slew on the global route's
# parasitics is over PASSTHRU_RELEASE_SLEW ps (the repair's own target) loses its dont_touch, so the repair may
# buffer it as it buffers any other net; after it, the nets that are left of the released ones are held again, so
# that the setup and hold repair cannot take a repeater out.

proc passthru_release {limit} {
  set block [ord::get_db_block]
  set released {}
  foreach net [$block getNets] {
    if {![$net isDoNotTouch] || ![string match u_passthru/ps_* [$net getName]]} {
      continue
    }
    set worst 0.0
    set worst_pin ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [get_pins -quiet [$iterm getName]]
      if {$pin eq ""} {
        utl::error FLW 170 "pass-through release: no timing pin for [$iterm getName]"
      }
      set slew [get_property $pin slew_max]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [$iterm getName]
      }
    }
    if {$worst > $limit} {
      lappend released [$net getName]
      $net setDoNotTouch 0
      puts [format "pass-through release: %s (%s at %.1f ps)" [$net getName] $worst_pin $worst]
    }
  }
  return $released
}

proc passthru_hold {names} {
  set block [ord::get_db_block]
  set held 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      $net setDoNotTouch 1
      incr held
    }
  }
  return $held
}

if {[info procs ::orfs_repair_design_helper] eq ""} {
  rename ::repair_design_helper ::orfs_repair_design_helper
}
proc ::repair_design_helper {} {
  set released [passthru_release $::env(PASSTHRU_RELEASE_SLEW)]
  puts "pass-through release: [llength $released] held nets over $::env(PASSTHRU_RELEASE_SLEW) ps released to the slew repair"
  ::orfs_repair_design_helper
  puts "pass-through release: [passthru_hold $released] of them held again"
}
