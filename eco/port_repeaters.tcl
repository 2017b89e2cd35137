# Repeaters on long output nets

# The resizer leaves the nets of output ports alone, and on the top those from the spine to the north and south
# edges run up to 200 um and reach 380 ps. Each output port over the slew limit, on the extraction, gets repeaters
# at even steps between its driver and its pin, at most PORT_REPEATER_SPAN um apart. They stand on the pin's own
# line across the die (its x for a pin on the north or south edge), which runs down a channel.
set span [ord::microns_to_dbu $::env(PORT_REPEATER_SPAN)]
set die [$block getDieArea]

# Find the output ports over the limit on the extraction, as b0.tcl kept it
set ports {}
foreach line [split $a0_slew_report "\n"] {
  set name [lindex $line 0]
  if {[string match *VIOLATED* $line] && [llength [get_ports -quiet $name]]
      && [get_property [get_ports $name] direction] eq "output"} {
    lappend ports $name
  }
}
puts "eco: [llength $ports] output ports over the slew limit"

# Place the repeaters, the one nearest the pin first, each on the net that still comes from the driver
set repeaters 0
foreach name $ports {
  set terminal [$block findBTerm $name]
  set driver [[$terminal getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set pin [$terminal getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set upright [expr {min($pin_y - [$die yMin], [$die yMax] - $pin_y) < min($pin_x - [$die xMin], [$die xMax] - $pin_x)}]
  set length [expr {abs($pin_x - $driver_x) + abs($pin_y - $driver_y)}]
  set count [expr {max(1, int(ceil(double($length) / $span)) - 1)}]
  set load [get_ports $name]
  for {set step $count} {$step >= 1} {incr step -1} {
    set x [expr {$upright ? $pin_x : $driver_x + ($pin_x - $driver_x) * $step / ($count + 1)}]
    set y [expr {$upright ? $driver_y + ($pin_y - $driver_y) * $step / ($count + 1) : $pin_y}]
    set label eco_b0_port_[string map {[ _ ] _} $name]_$step
    set buffer [insert_buffer -load_pins $load -buffer_cell $::env(PORT_REPEATER_CELL) -buffer_name $label \
      -net_name $label -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]
    set load [get_pins -of_objects $buffer -filter "direction == input"]
    incr repeaters
  }
}
puts "eco: $repeaters repeaters on output nets"
