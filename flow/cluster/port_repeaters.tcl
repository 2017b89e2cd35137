# Output repeaters

# Buffer the outputs that run along a centre channel
# Their output buffers sit with their logic in the spine, up to 200 um from the pins on the north and south
# edges, and repair_design leaves those nets at 310 ps to 360 ps of slew, since the buffers it puts on the way
# stand over the engines and are legalized back into the spine. Repeaters go into the channel at even steps of
# PORT_REPEATER_SPAN, the one nearest the pin first, each on the net that still comes from the driver.
proc port_repeaters {prefix} {
  set block [ord::get_db_block]
  set span $::env(PORT_REPEATER_SPAN)
  set repeaters 0
  foreach port [get_ports -filter "direction == output"] {
    set terminal [$block findBTerm [get_full_name $port]]
    set driver [[$terminal getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set pin_box [$terminal getBBox]
    set port_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set port_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set length [ord::dbu_to_microns [expr {abs($port_x - $driver_x) + abs($port_y - $driver_y)}]]
    set count [expr {int(ceil($length / $span)) - 1}]
    set load $port
    for {set step $count} {$step >= 1} {incr step -1} {
      set y [expr {$driver_y + ($port_y - $driver_y) * $step / ($count + 1)}]
      set name ${prefix}_[string map {[ _ ] _} [get_full_name $port]]_$step
      set buffer [insert_buffer -load_pins $load -buffer_cell $::env(PORT_REPEATER_CELL) -buffer_name $name \
        -net_name $name -location [list [ord::dbu_to_microns $port_x] [ord::dbu_to_microns $y]]]
      set load [get_pins -of_objects $buffer -filter "direction == input"]
      incr repeaters
    }
  }
  return $repeaters
}
