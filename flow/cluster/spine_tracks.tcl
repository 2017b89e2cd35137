# Take a share of one layer away from the global router in the spine, between the two rows of engines
#
# The supply stacks from the M5 straps up to M8 leave an M6 pad, 0.52 um tall, at every crossing of an M5 strap
# with an M8 strap. Along each M5 strap column they cover 24.7% of the height of the spine's horizontal M6 tracks
# (read from the placed top's grid, with the M6 spacing and half a wire's width on either side), at the same heights
# in every column, so a long M6 run keeps off a quarter of the tracks. The global router does not see them: the pads
# are 54 nm wide and rarely cross a routing cell's edge. In the eighth pass its route filled up to 93% of the raw
# M6 tracks across the header unit's corner below the west channel's mouth, and all of that pass's router markers
# lay there, at two M5 straps. The region stays 2 um inside the core's ends and the engines' edges: a fractional
# region adjustment over routing cells that hold no M6 capacity (the channels between the engines) underflowed
# the router's capacity count (GRT-0113).
proc adjust_spine_layer {layer adjustment} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  set south [$core yMin]
  set north [$core yMax]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMax] < $middle} {
      set south [expr {max($south, [$box yMax])}]
    } else {
      set north [expr {min($north, [$box yMin])}]
    }
  }
  set inset [ord::microns_to_dbu 2.0]
  set region [lmap value [list [expr {[$core xMin] + $inset}] [expr {$south + $inset}] \
    [expr {[$core xMax] - $inset}] [expr {$north - $inset}]] {ord::dbu_to_microns $value}]
  set_global_routing_region_adjustment $region -layer $layer -adjustment $adjustment
  return $region
}
