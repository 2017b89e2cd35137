# Clock leaf splitting

# A gated clock with few registers far apart can get one leaf along the whole spine (the collector's output gate
# drove 11 registers over 109 um in the eighth pass, at 76.2 ps of pin slew). Such a leaf is cut at the widest gap
# between its registers, and a copy of its buffer on the same input net drives the far group. The tree's dummy
# loads (clkload*) stay with the first buffer.
# The copy stands beside the first buffer, so that the input net keeps its length and the far group gets a wire of
# its own. In the ninth pass the copy stood at the far group's middle: the gate's root net then ran 47 um further
# east, and the next leaf on that net (the collector's cand_data registers) reached 75.3 ps of pin slew at TT.
# In the tenth pass the copy beside the buffer drove the collector's eight out_engine_q registers over about 100 um
# of its own wire, and they reached 69.4 ps at TT (60 ps allowed): a leaf's slew there is the wire's, not the
# driver's: three far registers 88 um from their buffer in the twelfth pass reached 60.9 ps at TT. The number of
# sinks hardly matters there, since a few pins load the wire far less than the wire loads itself. So when the far
# group's middle lies more than CLOCK_LEAF_REPEAT um from the buffer, whatever its number of sinks, a second copy
# (the repeater) stands beside the buffer on the input net and drives the long wire to the copy, which stands at
# the far group's middle and drives only its short leaf; the registers' pins then see a short wire, and the long
# wire's slew lands on one buffer input.

# Middle of a group of {x y iterm} points along one axis, in dbu
proc clock_leaf_middle {group axis} {
  set values [lmap p $group {lindex $p $axis}]
  return [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
}

# Tell a dummy load by its undriven outputs
proc clock_leaf_dummy {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

proc split_clock_leaves {span_limit} {
  set block [ord::get_db_block]
  set limit [ord::microns_to_dbu $span_limit]
  set repeat_limit [ord::microns_to_dbu $::env(CLOCK_LEAF_REPEAT)]
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set sinks {}
    set leaf 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver $iterm
      } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        lappend sinks $iterm
      } elseif {![clock_leaf_dummy [$iterm getInst]]} {
        set leaf 0
      }
    }
    if {!$leaf || $driver eq "" || [llength $sinks] < 4 || [llength [$net getBTerms]]} {
      continue
    }
    set buffer [$driver getInst]
    set master [$buffer getMaster]
    if {![string match BUF* [$master getName]]} {
      continue
    }
    # Measure the sinks' spread
    set points {}
    foreach iterm $sinks {
      lassign [[$iterm getInst] getLocation] x y
      lappend points [list $x $y $iterm]
    }
    set xs [lsort -integer [lmap p $points {lindex $p 0}]]
    set ys [lsort -integer [lmap p $points {lindex $p 1}]]
    set width [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    if {max($width, $height) <= $limit} {
      continue
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set points [lsort -integer -index $axis $points]
    # Cut at the widest gap
    set cut 1
    set widest -1
    for {set i 1} {$i < [llength $points]} {incr i} {
      set gap [expr {[lindex $points $i $axis] - [lindex $points [expr {$i - 1}] $axis]}]
      if {$gap > $widest} {
        set widest $gap
        set cut $i
      }
    }
    set low [lrange $points 0 [expr {$cut - 1}]]
    set high [lrange $points $cut end]
    # Keep the nearer group on the buffer
    lassign [$buffer getLocation] bx by
    set here [lindex [list $bx $by] $axis]
    if {abs([clock_leaf_middle $low $axis] - $here) <= abs([clock_leaf_middle $high $axis] - $here)} {
      set far $high
    } else {
      set far $low
    }
    # Copy the buffer onto the same input net, beside the buffer (the legalizer gives it the nearest free site)
    set input_net ""
    foreach iterm [$buffer getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        set input_net [$iterm getNet]
        set input_name [[$iterm getMTerm] getName]
      }
    }
    if {$input_net eq "" || $input_net eq "NULL"} {
      utl::error FLW 160 "clock leaves: no input net on [$buffer getName]"
    }
    set name "clkleaf_split_$split"
    set output_name [[$driver getMTerm] getName]
    set copy [odb::dbInst_create $block $master $name]
    set leaf_net [odb::dbNet_create $block "${name}_net"]
    $leaf_net setSigType CLOCK
    [$copy findITerm $output_name] connect $leaf_net
    foreach p $far {
      set iterm [lindex $p 2]
      $iterm disconnect
      $iterm connect $leaf_net
    }
    # The far group's middle, and its distance from the buffer
    set fx [clock_leaf_middle $far 0]
    set fy [clock_leaf_middle $far 1]
    set reach [expr {abs($fx - $bx) + abs($fy - $by)}]
    if {$reach > $repeat_limit} {
      set repeater [odb::dbInst_create $block $master "${name}_rep"]
      set repeater_net [odb::dbNet_create $block "${name}_rep_net"]
      $repeater_net setSigType CLOCK
      [$repeater findITerm $input_name] connect $input_net
      [$repeater findITerm $output_name] connect $repeater_net
      [$copy findITerm $input_name] connect $repeater_net
      $repeater setLocation $bx $by
      $repeater setPlacementStatus PLACED
      set mx $fx
      set my $fy
      set how [format "fed by %s_rep beside the buffer over %.1f um" $name [ord::dbu_to_microns $reach]]
    } else {
      [$copy findITerm $input_name] connect $input_net
      set mx $bx
      set my $by
      set how "beside the buffer"
    }
    $copy setLocation $mx $my
    $copy setPlacementStatus PLACED
    puts [format "clock leaves: %s split (%d sinks over %.1f um); %s at (%.1f, %.1f), %s, takes %d of them" \
      [$net getName] [llength $sinks] [ord::dbu_to_microns [expr {max($width, $height)}]] $name \
      [ord::dbu_to_microns $mx] [ord::dbu_to_microns $my] $how [llength $far]]
    incr split
  }
  if {$split} {
    global_connect
  }
  return $split
}
