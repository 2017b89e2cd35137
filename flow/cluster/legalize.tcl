# New cells before legalization

# Add new cells to the fences
# Repair and clock buffers join no group, so the detailed placer would carry each one that the global placer left
# in or near a fence out to free rows, further than it may move. Every such movable cell that lies over a fence, or
# within 40 um of it across the engines' halo, joins that fence's group.
set block [ord::get_db_block]
set reach [ord::microns_to_dbu 40.0]
foreach region [$block getRegions] {
  set group [lindex [$region getGroups] 0]
  set added 0
  foreach box [$region getBoundaries] {
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
        continue
      }
      lassign [$inst getLocation] x y
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] - $reach && $y < [$box yMax] + $reach} {
        $group addInst $inst
        incr added
      }
    }
  }
  puts "legalize: $added new cells join [$region getName]"
}

# Connect the supplies of the cells that timing repair added since the power grid was built
global_connect
