# Pass-through bus over the engines
#
# Sourced by spine.tcl once the two pass-through stages stand in their columns (stage_one, stage_two, free_x and
# the taken sites come from there). Each bit's net from the first stage to the second runs 340 um, the whole
# length of the spine. Left to the flow, its repeaters stood in the spine and all 528 bits crossed every cut of it:
# at the head fence's east edge of the sixth pass they were 528 of the 2,933 nets that the global route carried
# across (traced back through their repeaters), where the detailed router left 2,237 markers.
#
# The engines' abstracts block M1 to M5 only, and the top's M6 over them carries the power mesh and no signals.
# So each bit gets a repeater in each of the three channels between the engine columns, at one height, the bits of
# the spine's south half over the south engines and those of its north half over the north engines, spread evenly
# over the channel's rows from the spine outwards. Between two channels the only horizontal layer is then M6 over
# an engine. The global router gives M6 there about one track per routing cell (the mesh's straps block the rest),
# so the bits are spread over the engine's whole height: packed into the 71 um next to the spine (one row a bit),
# an empty design with the bus alone sent two thirds of the channel-to-channel hops back through the spine, and
# spread over the whole height a quarter.
#
# The repeaters stand FIRM, and the two channel-to-channel hops of each bit are dont_touch so that repair leaves
# them as they are (95 um of M6). The first stage's net to the first channel and the last channel's net to the
# second stage climb up to 170 um along the channels, and repair buffers them like any other net.
set repeater_cell $::env(PASSTHRU_REPEATER_CELL)
set repeater_master [[ord::get_db] findMaster $repeater_cell]
if {$repeater_master eq "NULL"} {
  utl::error FLW 120 "pass-through: no master $repeater_cell"
}
set repeater_width [$repeater_master getWidth]

# The channel rows, for each channel, beside each engine row: north ones from the spine upwards and south ones from
# the spine downwards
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

# Bits by half: the first stage's column fills the spine's rows from the south, so the lower half goes south
set half [expr {$bits / 2}]
set held {}
set placed 0
set longest 0
for {set bit 0} {$bit < $bits} {incr bit} {
  if {$bit < $half} {
    set side 1
    set rank [expr {$half - 1 - $bit}]
  } else {
    set side 0
    set rank [expr {$bit - $half}]
  }

  # Split the second stage's data net: the repeaters drive it channel by channel
  set second [lindex $stage_two $bit]
  set d_pin [$second findITerm D]
  set source [$d_pin getNet]
  if {$source eq "NULL"} {
    utl::error FLW 121 "pass-through: [$second getName] D has no net"
  }
  $d_pin disconnect
  set input $source
  for {set channel 0} {$channel < $outline::columns - 1} {incr channel} {
    set side_rows [lindex [lindex $channel_rows $channel] $side]
    if {[llength $side_rows] < $half} {
      utl::error FLW 122 "pass-through: channel $channel has [llength $side_rows] rows on side $side for $half bits"
    }
    set index [expr {int(($rank + 0.5) * [llength $side_rows] / $half)}]
    set row [lindex $side_rows $index 1]
    set box [$row getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set x [free_x $row [expr {$centre - $repeater_width / 2}] $repeater_width]
    if {$x + $repeater_width > [$box xMax]} {
      utl::error FLW 123 "pass-through: no room for bit $bit in channel $channel"
    }
    set name "u_passthru/ps_rep_${channel}_${bit}"
    set repeater [odb::dbInst_create $block $repeater_master $name]
    $repeater setOrient [$row getOrient]
    $repeater setLocation $x [$box yMin]
    $repeater setPlacementStatus FIRM
    set output [odb::dbNet_create $block "u_passthru/ps_hop_${channel}_${bit}"]
    [$repeater findITerm A] connect $input
    [$repeater findITerm Y] connect $output
    if {$channel < $outline::columns - 2} {
      lappend held $output
    }
    set input $output
    incr placed
    set longest [expr {max($longest, abs([ord::dbu_to_microns [$box yMin]] - ($outline::spine_low + $outline::spine_high) / 2))}]
  }
  $d_pin connect $input
}
global_connect
# The channel-to-channel hops are dont_touch, once all are connected. The repeaters themselves are not: the
# placer's virtual repair stops (RSZ-3006) where it cannot buffer ahead of a dont_touch load.
foreach net $held {
  $net setDoNotTouch 1
}
puts [format "pass-through: %d repeaters (%s) in %d channels, up to %.1f um from the spine's middle" \
  $placed $repeater_cell [expr {$outline::columns - 1}] $longest]
