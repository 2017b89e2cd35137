# Engine pin placement

# Every pin is on the south edge, which faces the spine. The interfaces lie in data-flow order
# from west to east: commands toward the payload buffer and tables in the south-west corner,
# assigns, the controls around the clock, then credits and records toward the rule list in the south-east.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set centre [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]

# Put the clock at the centre, on an M5 track
set m5_pitch 0.048
set m5_offset 0.012
set clock_x [expr {$m5_offset + round(($centre - $m5_offset) / $m5_pitch) * $m5_pitch}]
place_pin -pin_name clk -layer M5 -location [list $clock_x 0] -force_to_die_boundary

proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

# Keep each interface in its own stretch of the edge
set controls {}
foreach pattern {rst_n run_en test_mode scan_en scan_in scan_out idle err_parity perf_*} {
  lappend controls {*}[port_names $pattern]
}
set_io_pin_constraint -pin_names [port_names cmd_*] -region bottom:[expr {$centre - 24}]-[expr {$centre - 7}]
set_io_pin_constraint -pin_names [port_names asg_*] -region bottom:[expr {$centre - 7}]-[expr {$centre - 2.5}]
set_io_pin_constraint -pin_names $controls -region bottom:[expr {$centre - 2.5}]-[expr {$centre + 3}]
set_io_pin_constraint -pin_names [concat [port_names rel_*] [port_names cand_*]] -region bottom:[expr {$centre + 3}]-[expr {$centre + 24}]
