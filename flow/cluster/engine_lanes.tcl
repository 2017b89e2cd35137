# Take given layers away from the global router over each engine, out to the die's edge on the engine's outer side
#
# Each engine's obstruction leaves a strip of 1.06 um free on M1 to M5 at its outer edge. In the seventh pass the
# pass-through hops of the bits nearest the die edges ran along it on M2 and M4 (94 um of M2 each, up to 209 ps of
# slew at the next repeater). An adjustment over the engines' boxes alone (eighth pass) left it open, since the
# strip lies in the routing cells that straddle the core's edge, so the region runs out to the die's edge.
proc block_engine_lanes {layers} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set engines 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMin] - [$core yMin] < [$core yMax] - [$box yMax]} {
      set low [$die yMin]
      set high [$box yMax]
    } else {
      set low [$box yMin]
      set high [$die yMax]
    }
    set region [lmap value [list [$box xMin] $low [$box xMax] $high] {ord::dbu_to_microns $value}]
    foreach layer $layers {
      set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
    }
    incr engines
  }
  return $engines
}

# Block given layers outright along each engine's outer edge, from the free strip inside the engine's obstruction
# out to the die's edge
#
# The region adjustment above does not reach the last routing cell row at the die's north edge (the row of 1.0 um
# that the grid ends on): in the ninth pass four nets from north header ports (hdr_dport[12] and others) ran 88 um
# of M2 each at y = 419.7 to 419.9 um along the north engines' edge, between wire buffers in two channels, with up
# to 194 ps of slew at the next buffer. An obstruction binds the global and the detailed router alike. The top's
# pins on the north and south edges lie on M5 and M7 in the channels, clear of these boxes.
proc block_engine_edges {layers depth} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set inside [ord::microns_to_dbu $depth]
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMin] - [$core yMin] < [$core yMax] - [$box yMax]} {
      set low [$die yMin]
      set high [expr {[$box yMin] + $inside}]
    } else {
      set low [expr {[$box yMax] - $inside}]
      set high [$die yMax]
    }
    foreach layer $layers {
      odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] [$box xMin] $low [$box xMax] $high
      incr count
    }
  }
  return $count
}
