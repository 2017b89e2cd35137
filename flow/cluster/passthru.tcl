# Pass-through bus over the engines
#
# Sourced by spine.tcl once the two pass-through stages stand in their columns (stage_one, stage_two, launch,
# free_x and the taken sites come from there). Each bit's net from the first stage to the second runs 340 um, the
# whole length of the spine. Left to the flow, its repeaters stood in the spine and all 528 bits crossed every cut
# of it: at the head fence's east edge of the sixth pass they were 528 of the 2,933 nets that the global route
# carried across (traced back through their repeaters), where the detailed router left 2,237 markers.
#
# The engines' abstracts block M1 to M5 only, and the top's M6 over them carries the power mesh and no signals.
# So each bit gets a repeater in each of the three channels between the engine columns, at one height, the bits of
# the spine's south half over the south engines and those of its north half over the north engines, spread over the
# channel's rows from the spine outwards. Between two channels the only horizontal layer is then M6 over an engine.
#
# In the seventh pass a quarter of the channel-to-channel hops were not straight M6 (routed top9, read from its
# database): the 19 bits nearest each die edge ran on M2 and M4 along the 1.06 um strip that the engine's
# obstruction leaves at its outer edge (94 um of M2 each, up to 209 ps of slew at the next repeater), the bits
# within about 10 um of the spine ran along the halo strip beside it, and others jogged up to 36 um along a channel
# to find a track. The hops now start on rows whose middle lies clear of the M6 mesh's straps over the engines, at
# least PASSTHRU_SPINE_MARGIN um from the spine's rows and PASSTHRU_OUTER_MARGIN um from the core's edge, and the
# global route stage takes M2 and M4 away over the engines (grt_pre.tcl).
#
# The segments from the first stage up to the first channel and from the last channel down to the second stage run
# up to 250 um (the stage's column to the channel, then up or down the channel to the bit's row). They were left to
# repair in the seventh pass, which put up to 7 buffers on them in the spine and at the channels' mouths. Now each
# gets PASSTHRU_SEGMENT um at most: repeaters in the channel, spread along the segment's length.
#
# The repeaters stand FIRM, and every net between two of them is dont_touch so that repair leaves it as it is. The
# launch inverter's net and the last net into the second stage are left to repair. The repeaters themselves are not
# dont_touch: the placer's virtual repair stops (RSZ-3006) where it cannot buffer ahead of a dont_touch load.
set repeater_cell $::env(PASSTHRU_REPEATER_CELL)
set repeater_master [[ord::get_db] findMaster $repeater_cell]
if {$repeater_master eq "NULL"} {
  utl::error FLW 120 "pass-through: no master $repeater_cell"
}
set repeater_width [$repeater_master getWidth]

# The channel rows, for each channel, beside each engine row: north ones from the spine upwards and south ones from
# the spine downwards, each as {yMin row}
set channel_rows {}
for {set channel 0} {$channel < $outline::columns - 1} {incr channel} {
  set low [ord::microns_to_dbu [expr {[outline::column_x $channel] + $outline::engine_width}]]
  set high [ord::microns_to_dbu [outline::column_x [expr {$channel + 1}]]]
  set north {}
  set south {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] < $low || [$box xMax] > $high} {
      continue
    }
    set y [ord::dbu_to_microns [$box yMin]]
    if {$y >= $outline::spine_high} {
      lappend north [list [$box yMin] $row]
    } elseif {$y + 0.27 <= $outline::spine_low} {
      lappend south [list [$box yMin] $row]
    }
  }
  lappend channel_rows [list [lsort -integer -index 0 $north] [lsort -integer -decreasing -index 0 $south]]
}

# The M6 straps of the mesh over the engines between the channels, as {yMin yMax} in dbu. Only shapes at least half
# an engine wide count: the supply stacks' M6 pads in the channels (54 nm wide, 0.52 um tall, every 2.5 um) lie
# where a hop runs on M4 to the engine's edge, and counted as straps they left 164 of the 600 rows of a side.
set hop_low [ord::microns_to_dbu [expr {[outline::column_x 1]}]]
set hop_high [ord::microns_to_dbu [expr {[outline::column_x 2] + $outline::engine_width}]]
set strap_length [ord::microns_to_dbu [expr {$outline::engine_width / 2.0}]]
set straps {}
foreach supply {VDD VSS} {
  foreach swire [[$block findNet $supply] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M6" || [$box xMax] <= $hop_low || [$box xMin] >= $hop_high
          || [$box getDX] < $strap_length} {
        continue
      }
      lappend straps [list [$box yMin] [$box yMax]]
    }
  }
}
if {![llength $straps]} {
  utl::error FLW 126 "pass-through: no M6 straps over the engines; the power grid must stand before placement"
}
set straps [lsort -unique $straps]

# Rows for the hops: the middle at least PASSTHRU_STRAP_CLEARANCE um from every strap, and the row within the margins
set clearance [ord::microns_to_dbu $::env(PASSTHRU_STRAP_CLEARANCE)]
set spine_margin [ord::microns_to_dbu $::env(PASSTHRU_SPINE_MARGIN)]
set outer_margin [ord::microns_to_dbu $::env(PASSTHRU_OUTER_MARGIN)]
set spine_low_dbu [ord::microns_to_dbu $outline::spine_low]
set spine_high_dbu [ord::microns_to_dbu $outline::spine_high]
set core_low_dbu [ord::microns_to_dbu $outline::core_low_y]
set core_high_dbu [ord::microns_to_dbu $outline::core_high_y]
proc hop_row_ok {y height side} {
  upvar straps straps clearance clearance spine_margin spine_margin outer_margin outer_margin
  upvar spine_low_dbu spine_low spine_high_dbu spine_high core_low_dbu core_low core_high_dbu core_high
  if {$side == 0 && ($y < $spine_high + $spine_margin || $y + $height > $core_high - $outer_margin)} {
    return 0
  }
  if {$side == 1 && ($y + $height > $spine_low - $spine_margin || $y < $core_low + $outer_margin)} {
    return 0
  }
  set middle [expr {$y + $height / 2}]
  foreach strap $straps {
    lassign $strap low high
    if {$middle > $low - $clearance && $middle < $high + $clearance} {
      return 0
    }
  }
  return 1
}

# Heights allowed in every channel, by side, from the spine outwards
set heights {}
foreach side {0 1} {
  set allowed {}
  foreach entry [lindex [lindex $channel_rows 0] $side] {
    lassign $entry y row
    set everywhere 1
    for {set channel 1} {$channel < $outline::columns - 1} {incr channel} {
      if {[lsearch -integer -index 0 [lindex [lindex $channel_rows $channel] $side] $y] < 0} {
        set everywhere 0
      }
    }
    if {$everywhere && [hop_row_ok $y [[$row getBBox] dy] $side]} {
      lappend allowed $y
    }
  }
  lappend heights $allowed
}

# Place a repeater in a channel's row at height y (dbu), in the row nearest to it that has room, from the row's west
# end, and return it
proc place_repeater {channel side y name} {
  upvar channel_rows channel_rows block block repeater_master repeater_master repeater_width repeater_width
  set side_rows [lindex [lindex $channel_rows $channel] $side]
  set ranked {}
  foreach entry $side_rows {
    lappend ranked [list [expr {abs([lindex $entry 0] - $y)}] [lindex $entry 1]]
  }
  foreach entry [lsort -integer -index 0 $ranked] {
    set row [lindex $entry 1]
    set box [$row getBBox]
    set x [uplevel 1 [list free_x $row [$box xMin] $repeater_width]]
    if {$x + $repeater_width <= [$box xMax]} {
      set repeater [odb::dbInst_create $block $repeater_master $name]
      $repeater setOrient [$row getOrient]
      $repeater setLocation $x [$box yMin]
      $repeater setPlacementStatus FIRM
      return $repeater
    }
  }
  utl::error FLW 123 "pass-through: no room for $name in channel $channel"
}

# Heights of the repeaters on an end segment: from a stage at (x, y) to a channel repeater at (channel_x, height),
# the segment runs along the spine to the channel, then along the channel. Each piece is at most
# PASSTHRU_SEGMENT um, with its repeaters in the channel, the stage's side first.
proc end_heights {x y channel_x height side} {
  upvar spine_low_dbu spine_low spine_high_dbu spine_high
  set segment [ord::microns_to_dbu $::env(PASSTHRU_SEGMENT)]
  set mouth [expr {$side == 0 ? $spine_high : $spine_low}]
  set along [expr {abs($channel_x - $x) + abs($mouth - $y)}]
  set climb [expr {abs($height - $mouth)}]
  set count [expr {int(ceil(double($along + $climb) / $segment)) - 1}]
  set result {}
  for {set index 1} {$index <= $count} {incr index} {
    set distance [expr {max(0, ($along + $climb) * $index / ($count + 1) - $along)}]
    lappend result [expr {$side == 0 ? $mouth + $distance : $mouth - $distance}]
  }
  return $result
}

# Hop slots: the global router's routing cells (PASSTHRU_GCELL um tall, counted from the die's origin) over the
# engines carry M6 only, and it counts a strap's blocked tracks as used. In the ninth pass up to five bits shared
# one routing cell whose free tracks were fewer: its first global route overflowed in 870 routing cells over the
# engines, all of them hops, and the router's extra rounds moved hops off their rows, down their channels on M3 and
# across on M2 in the halo strips beside the spine (54 hops, up to 360 ps of slew at the next repeater). So each
# routing cell takes at most PASSTHRU_GCELL_BITS bits, and no more than its M6 tracks clear of every strap by
# PASSTHRU_TRACK_CLEARANCE um, less PASSTHRU_GCELL_RESERVE for other nets; a bit's row counts in the routing cell
# that holds its middle. The bits of each side are spread evenly over these slots.
set gcell [ord::microns_to_dbu $::env(PASSTHRU_GCELL)]
set track_clearance [ord::microns_to_dbu $::env(PASSTHRU_TRACK_CLEARANCE)]
set m6_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M6]] getGridY]
proc free_tracks {index} {
  upvar gcell gcell m6_tracks m6_tracks straps straps track_clearance track_clearance
  set low [expr {$index * $gcell}]
  set high [expr {$low + $gcell}]
  set free 0
  foreach track $m6_tracks {
    if {$track < $low || $track >= $high} {
      continue
    }
    set clear 1
    foreach strap $straps {
      lassign $strap strap_low strap_high
      if {$track > $strap_low - $track_clearance && $track < $strap_high + $track_clearance} {
        set clear 0
        break
      }
    }
    incr free $clear
  }
  return $free
}
set slots {}
foreach side {0 1} {
  set side_slots {}
  set cells [dict create]
  set row_height [[lindex [lindex [lindex $channel_rows 0] $side] 0 1] getBBox]
  set row_height [$row_height dy]
  foreach y [lindex $heights $side] {
    dict lappend cells [expr {($y + $row_height / 2) / $gcell}] $y
  }
  dict for {index rows} $cells {
    set limit [expr {min($::env(PASSTHRU_GCELL_BITS), [free_tracks $index] - $::env(PASSTHRU_GCELL_RESERVE))}]
    for {set slot 0} {$slot < $limit} {incr slot} {
      lappend side_slots [lindex $rows [expr {$slot % [llength $rows]}]]
    }
  }
  lappend slots $side_slots
}

# Bits by half: the first stage's column fills the spine's rows from the south, so the lower half goes south
set half [expr {$bits / 2}]
set held {}
set placed 0
set extras 0
set longest 0
foreach side {0 1} {
  if {[llength [lindex $slots $side]] < $half} {
    utl::error FLW 122 "pass-through: [llength [lindex $slots $side]] hop slots on side $side for $half bits"
  }
}
set channel_x {}
for {set channel 0} {$channel < $outline::columns - 1} {incr channel} {
  lappend channel_x [ord::microns_to_dbu [expr {[outline::column_x $channel] + $outline::engine_width + $outline::channel / 2.0}]]
}
# The chain of each bit: end repeaters up the first channel, one repeater in each channel at the bit's height, end
# repeaters down the last channel. The hops' repeaters are placed first, for every bit, so that each bit finds its
# height free in all three channels.
set chains {}
for {set bit 0} {$bit < $bits} {incr bit} {
  if {$bit < $half} {
    set side 1
    set rank [expr {$half - 1 - $bit}]
  } else {
    set side 0
    set rank [expr {$bit - $half}]
  }
  set allowed [lindex $slots $side]
  set height [lindex $allowed [expr {int(($rank + 0.5) * [llength $allowed] / $half)}]]
  lassign [[lindex $stage_one $bit] getLocation] first_x first_y
  lassign [[lindex $stage_two $bit] getLocation] second_x second_y
  set chain {}
  foreach y [end_heights $first_x $first_y [lindex $channel_x 0] $height $side] {
    lappend chain [list 0 $y end]
  }
  for {set channel 0} {$channel < $outline::columns - 1} {incr channel} {
    lappend chain [list $channel $height hop]
  }
  set last [expr {$outline::columns - 2}]
  foreach y [lreverse [end_heights $second_x $second_y [lindex $channel_x $last] $height $side]] {
    lappend chain [list $last $y end]
  }
  lappend chains [list $side $chain]
}
set repeaters {}
set off_height 0
foreach kind {hop end} {
  for {set bit 0} {$bit < $bits} {incr bit} {
    lassign [lindex $chains $bit] side chain
    set index 0
    foreach link $chain {
      lassign $link channel y link_kind
      if {$link_kind eq "hop"} {
        set name "u_passthru/ps_rep_${channel}_${bit}"
      } else {
        set name "u_passthru/ps_end_${index}_${bit}"
        incr index
      }
      if {$link_kind eq $kind} {
        set repeater [place_repeater $channel $side $y $name]
        dict set repeaters $name $repeater
        if {$kind eq "hop" && [lindex [$repeater getLocation] 1] != $y} {
          incr off_height
        }
        incr [expr {$kind eq "hop" ? "placed" : "extras"}]
        set longest [expr {max($longest, abs([ord::dbu_to_microns $y] - ($outline::spine_low + $outline::spine_high) / 2))}]
      }
    }
  }
}

# Split the second stage's data net: the repeaters drive it link by link
for {set bit 0} {$bit < $bits} {incr bit} {
  lassign [lindex $chains $bit] side chain
  set second [lindex $stage_two $bit]
  set d_pin [$second findITerm D]
  set source [$d_pin getNet]
  if {$source eq "NULL"} {
    utl::error FLW 121 "pass-through: [$second getName] D has no net"
  }
  $d_pin disconnect
  set input $source
  set index 0
  foreach link $chain {
    lassign $link channel y kind
    if {$kind eq "hop"} {
      set name "u_passthru/ps_rep_${channel}_${bit}"
      set net_name "u_passthru/ps_hop_${channel}_${bit}"
    } else {
      set name "u_passthru/ps_end_${index}_${bit}"
      set net_name "u_passthru/ps_end_net_${index}_${bit}"
      incr index
    }
    set repeater [dict get $repeaters $name]
    set output [odb::dbNet_create $block $net_name]
    [$repeater findITerm A] connect $input
    [$repeater findITerm Y] connect $output
    if {$input ne $source} {
      lappend held $input
    }
    set input $output
  }
  $d_pin connect $input
}
global_connect
# The nets between two repeaters are dont_touch, once all are connected
foreach net $held {
  $net setDoNotTouch 1
}
puts [format "pass-through: %d channel repeaters and %d end repeaters (%s), %d nets held, up to %.1f um from the spine's middle" \
  $placed $extras $repeater_cell [llength $held] $longest]
puts "pass-through: $off_height channel repeaters off their bit's height (rows full)"
foreach side {0 1} name {north south} {
  puts "pass-through: [llength [lindex $heights $side]] hop rows and [llength [lindex $slots $side]] hop slots on the $name side"
}
