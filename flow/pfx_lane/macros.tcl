# SRAMS
# Both SRAMs stand in the south corners, flush with the die's side and south
# edges. The west one is mirrored so that both pin edges (all pins are on the
# macro's own west side) face the middle of the lane.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDefUnits]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [list [$inst getName] $inst]
  }
}
set srams [lmap item [lsort -dictionary -index 0 $srams] { lindex $item 1 }]
if {[llength $srams] != 2} {
  error "macros: expected two SRAMs, found [llength $srams]"
}

# The SRAMs lie partly in the die's margin, outside the core, which
# place_macro refuses, so they are placed in the database.
proc place_corner {inst orient x y} {
  $inst setPlacementStatus PLACED
  $inst setOrient $orient
  $inst setLocation $x $y
  set box [$inst getBBox]
  $inst setLocation [expr {2 * $x - [$box xMin]}] [expr {2 * $y - [$box yMin]}]
  $inst setPlacementStatus FIRM
}

lassign $srams west east
place_corner $west MY [$die xMin] [$die yMin]
place_corner $east R0 [expr {[$die xMax] - [[$east getMaster] getWidth]}] [$die yMin]
