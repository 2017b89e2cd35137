# Cluster outline
#
# Every position in the cluster's own stages comes from the numbers in config.mk and the core that the floorplan
# made of them, through this file.

namespace eval outline {
  lassign $::env(ENGINE_SIZE) width height
  variable engine_width $width
  variable engine_height $height
  variable channel $::env(CHANNEL_WIDTH)
  variable spine_height $::env(SPINE_HEIGHT)
  variable columns 4

  # core and die, as the floorplan snapped them to the rows
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  variable core_low_x [ord::dbu_to_microns [$core xMin]]
  variable core_low_y [ord::dbu_to_microns [$core yMin]]
  variable core_high_x [ord::dbu_to_microns [$core xMax]]
  variable core_high_y [ord::dbu_to_microns [$core yMax]]
  variable die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
  variable die_height [ord::dbu_to_microns [[$block getDieArea] yMax]]

  # engine rows flush with the core, spine between them
  variable south_y $core_low_y
  variable north_y [expr {$core_high_y - $height}]
  variable spine_low [expr {$core_low_y + $height}]
  variable spine_high $north_y
  variable array_width [expr {$columns * $width + ($columns - 1) * $channel}]

  # centre channel, between columns 1 and 2
  variable centre_x [expr {$core_low_x + 2 * $width + 1.5 * $channel}]
  variable centre_low [expr {$centre_x - $channel / 2.0}]
  variable centre_high [expr {$centre_x + $channel / 2.0}]

  if {$core_high_x - $core_low_x < $array_width - 0.001 || $spine_high - $spine_low < $spine_height - 0.001} {
    utl::error FLW 100 "the core does not hold the engine array and a $spine_height um spine"
  }

  # west edge of an engine column
  proc column_x {column} {
    variable core_low_x
    variable engine_width
    variable channel
    return [expr {$core_low_x + $column * ($engine_width + $channel)}]
  }
}
