# Pin placement

source $::env(CLUSTER_FLOW)/outline.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Return the track of a layer nearest to a coordinate, in microns
proc nearest_track {layer_name coordinate direction} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  set tracks [expr {$direction eq "y" ? [$grid getGridY] : [$grid getGridX]}]
  set first [lindex $tracks 0]
  set step [expr {[lindex $tracks 1] - $first}]
  set index [expr {round(([ord::microns_to_dbu $coordinate] - $first) / double($step))}]
  return [ord::dbu_to_microns [expr {$first + $index * $step}]]
}

# Place the pass-through bus bit by bit across the spine, bit 0 at the south, even bits on M4 and odd bits on M6,
# so that each bit runs straight from west to east through its two register stages.
set bits [llength [get_ports {ps_in[*]}]]
set span_low [expr {$outline::spine_low + 1.0}]
set span_high [expr {$outline::spine_high - 1.0}]
set bit_pitch [expr {($span_high - $span_low) / $bits}]
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
puts "pins: $bits pass-through bits at [format %.3f $bit_pitch] um"
for {set bit 0} {$bit < $bits} {incr bit} {
  set layer [expr {$bit % 2 ? "M6" : "M4"}]
  set width [[$tech findLayer $layer] getWidth]
  set size [list 0.2 [ord::dbu_to_microns $width]]
  set y [nearest_track $layer [expr {$span_low + ($bit + 0.5) * $bit_pitch}] y]
  place_pin -pin_name "ps_in\[$bit\]" -layer $layer -location [list 0.1 $y] -pin_size $size -force_to_die_boundary
  place_pin -pin_name "ps_out\[$bit\]" -layer $layer -location [list [expr {$die_width - 0.1}] $y] -pin_size $size \
    -force_to_die_boundary
}

# Place the clock at the north centre
set die_height [ord::dbu_to_microns [[$block getDieArea] yMax]]
set x [nearest_track M5 $outline::centre_x x]
place_pin -pin_name clk -layer M5 -location [list $x [expr {$die_height - 0.1}]] -pin_size {0.024 0.2} \
  -force_to_die_boundary

# Keep header, payload and core reset in the north centre channel
set channel "$outline::centre_low-$outline::centre_high"
set_io_pin_constraint -region top:$channel -pin_names {rst_n hdr_* pay_*}

# Keep candidates in the south centre channel
set_io_pin_constraint -region bottom:$channel -pin_names {cand_*}

# Keep APB, its clock and reset and the test pins on the west edge, just north of the spine
set west {apb_* pclk presetn test_mode scan_en scan_in* scan_out*}
set west_high [expr {$outline::spine_high + 0.25 * [llength [get_ports $west]]}]
set_io_pin_constraint -region left:$outline::spine_high-$west_high -pin_names $west
