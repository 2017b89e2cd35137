# Spine track reserve

# The supply stacks from M5 to M8 leave a 0.52 um M6 pad at every strap crossing, 24.7% of the spine's M6 track
# height in each M5 strap column, and the global router does not see them. The region stays 2 um inside the core's
# ends and the engines' edges, because a fractional region adjustment over the channels' routing cells, which hold
# no M6 capacity, underflows the router's capacity count (GRT-0113).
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
