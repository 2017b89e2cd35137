# Scan chain stitching by location

# One chain from scan_in to scan_out through every scan flop. It climbs the west half of the block
# in bands, row by row in alternate directions, and comes down the east half, so that both ends lie
# near the ports on the south edge. Each stage feeds QN into the next SI, so the chain inverts at every flop.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set band [expr {round(5.4 * $dbu)}]

# Collect the scan flops and their places
set west {}
set east {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  if {![$inst isPlaced]} {
    utl::error FLW 920 "Scan stitch: [$inst getName] has no location yet."
  }
  lassign [$inst getLocation] x y
  set row [expr {($y - [$core yMin]) / $band}]
  if {$x < $middle} {
    lappend west [list $row $x $inst]
  } else {
    lappend east [list $row $x $inst]
  }
}

# Order each half in a serpentine
proc serpentine {flops upward} {
  set rows {}
  foreach flop $flops {
    dict lappend rows [lindex $flop 0] $flop
  }
  set order {}
  set turn 0
  foreach row [lsort -integer -[expr {$upward ? "increasing" : "decreasing"}] [dict keys $rows]] {
    set line [lsort -integer -index 1 [dict get $rows $row]]
    if {$turn} {
      set line [lreverse $line]
    }
    foreach flop $line {
      lappend order [lindex $flop 2]
    }
    set turn [expr {!$turn}]
  }
  return $order
}
set chain [concat [serpentine $west 1] [serpentine $east 0]]
if {![llength $chain]} {
  utl::error FLW 921 "Scan stitch: the design has no scan flops."
}

# Start the chain at scan_in
set scan_in [$block findBTerm scan_in]
set net [$scan_in getNet]
if {$net eq "NULL"} {
  set net [odb::dbNet_create $block scan_in]
  $scan_in connect $net
}

# Link each flop to the next
foreach inst $chain {
  set si [$inst findITerm SI]
  if {[$si getNet] ne "NULL"} {
    $si disconnect
  }
  $si connect $net
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    [$inst findITerm QN] connect $net
  }
}

# End the chain at scan_out, dropping the tie cell that held it low
set scan_out [$block findBTerm scan_out]
set tied [$scan_out getNet]
if {$tied ne "NULL"} {
  $scan_out disconnect
  foreach iterm [$tied getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match TIE* [[$driver getMaster] getName]] && [llength [$tied getITerms]] == 1} {
      odb::dbInst_destroy $driver
    }
  }
  if {![llength [$tied getITerms]] && ![llength [$tied getBTerms]]} {
    odb::dbNet_destroy $tied
  }
}
$scan_out connect $net

puts "Scan stitch: one chain of [llength $chain] flops, [llength $west] in the west half and [llength $east] in the east"
