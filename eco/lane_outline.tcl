source $::env(FLOW_DIR)/common.tcl

# START
# Revision A's final database, with its fill, taps, grid, supply pins and
# wires taken out.
read_views
read_db $::env(ECO_START_DB)
read_constraints
set block [ord::get_db_block]
set dbu [$block getDefUnits]

foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {$type in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
    odb::dbInst_destroy $inst
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
    }
  } elseif {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach row [$block getRows] {
  odb::dbRow_destroy $row
}

# OUTLINE
# The die loses ECO_LANE_CUT at the pin edge (north); the SRAMs keep their
# corners on the south edge.
set die [$block getDieArea]
set core [$block getCoreArea]
set cut [expr {round($::env(ECO_LANE_CUT) * $dbu)}]
set old_core_top [$core yMax]
set die_box [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {([$die yMax] - $cut) / double($dbu)}]]
set core_box [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
  [expr {[$core xMax] / double($dbu)}] [expr {($old_core_top - $cut) / double($dbu)}]]
initialize_floorplan -site $::env(PLACE_SITE) -die_area $die_box -core_area $core_box
source $::env(TRACKS_TCL)
set_layers
set new_core_top [expr {$old_core_top - $cut}]

# CELLS ABOVE THE SRAMS
# Rows above the SRAMs and their halo are pressed together in proportion, so
# each cell starts from its revision A place; cells beside the SRAMs stay.
set sram_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set sram_top [expr {max($sram_top, [[$inst getBBox] yMax])}]
  }
}
set floor [expr {$sram_top + round($::env(MACRO_HALO_Y) * $dbu)}]
set scale [expr {double($new_core_top - $floor) / ($old_core_top - $floor)}]
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  if {$y <= $floor} continue
  set height [[$inst getMaster] getHeight]
  set new_y [expr {$floor + round(($y - $floor) * $scale)}]
  set new_y [expr {min($new_y, $new_core_top - $height)}]
  $inst setLocation $x $new_y
  incr moved
}
puts "outline: [format %.3f [expr {$cut / double($dbu)}]] um cut, $moved cells pressed by [format %.4f $scale]"

# TAPS, GRID AND PINS
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) \
  -endcap_master $::env(TAP_CELL) \
  -halo_width_x $::env(MACRO_HALO_X) -halo_width_y $::env(MACRO_HALO_Y)
source $::env(PDN_TCL)
source $::env(PIN_PLACE_TCL)

# LEGAL PLACEMENT
# The legal start is the revision's counterpart of global placement, where
# utilization is read.
detailed_placement
check_placement -verbose
write_def $results/3_1_gplace.def

set out [open $reports/outline.rpt w]
puts $out [format "die_um %.3f %.3f" [lindex $die_box 2] [lindex $die_box 3]]
puts $out [format "core_um %.3f %.3f" [expr {[lindex $core_box 2] - [lindex $core_box 0]}] \
  [expr {[lindex $core_box 3] - [lindex $core_box 1]}]]
puts $out [format "cells_pressed %d" $moved]
close $out

save_stage 2_floorplan
