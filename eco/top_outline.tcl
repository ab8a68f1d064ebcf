source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/top/views.tcl

# START
# Revision A's final layout, read from its DEF so that the lanes take
# revision B's abstract; fill, taps, grid, wires and blockages go.
read_views
read_def $::env(ECO_START_DEF)
read_constraints
set block [ord::get_db_block]
set dbu [$block getDefUnits]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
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
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# SCAN ENABLE TREE
# Repairs on revision A's final netlist strung more buffers onto scan_en,
# which flat timing then missed inside the far lanes. Its buffers go here and
# the placement stage's repair builds the tree again.
proc buffer_tree {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
    lappend found [$inst getName]
    lappend found {*}[buffer_tree [[$inst findITerm Y] getNet]]
  }
  return $found
}
set scan_buffers [buffer_tree [[$block findBTerm $::env(SCAN_ENABLE)] getNet]]
puts "scan enable tree: [llength $scan_buffers] buffers taken out"
if {[llength $scan_buffers] > 0} {
  remove_buffers {*}$scan_buffers
}

# REVISION A BANDS
# The south row's pin edge, the north row's pin edge and the die's top.
set old_die_top [[$block getDieArea] yMax]
set old_spine_low 0
set old_spine_high $old_die_top
foreach lane $::env(TOP_LANES) {
  set box [[$block findInst $lane] getBBox]
  if {[[$block findInst $lane] getOrient] eq "MX"} {
    set old_spine_high [expr {min($old_spine_high, [$box yMin])}]
  } else {
    set old_spine_low [expr {max($old_spine_low, [$box yMax])}]
  }
}

# OUTLINE
source $::env(FLOW_DIR)/top/geometry.tcl
set die_box [list 0 0 $die_width $die_height]
initialize_floorplan -site $::env(PLACE_SITE) -die_area $die_box \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(TRACKS_TCL)
set_layers

# LANES
foreach lane $::env(TOP_LANES) index [lsort -integer [dict keys $lane_places]] {
  lassign [dict get $lane_places $index] x y orient
  [$block findInst $lane] setPlacementStatus PLACED
  place_macro -macro_name $lane -location [list $x $y] -orientation $orient -exact
  [$block findInst $lane] setPlacementStatus FIRM
}

# SPINE AND CHANNEL CELLS
# Each band of the die maps onto its revision B band in proportion: the
# south row's height, the spine (a plain shift) and the north row's height,
# so the spine's cells and the clock trunk keep their places relative to the
# lanes' pin edges.
set new_spine_low  [expr {round($spine_low * $dbu)}]
set new_spine_high [expr {round($spine_high * $dbu)}]
set new_die_top    [expr {round($die_height * $dbu)}]
proc map_band {y from_low from_high to_low to_high} {
  expr {$to_low + round(double($y - $from_low) * ($to_high - $to_low) / ($from_high - $from_low))}
}
# The trunk's fixed cells are legalized with the rest and fixed again after.
set moved 0
set fixed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  if {[$inst getPlacementStatus] in {FIRM LOCKED}} {
    lappend fixed $inst [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
  }
  lassign [$inst getLocation] x y
  if {$y < $old_spine_low} {
    set new_y [map_band $y 0 $old_spine_low 0 $new_spine_low]
  } elseif {$y < $old_spine_high} {
    set new_y [map_band $y $old_spine_low $old_spine_high $new_spine_low $new_spine_high]
  } else {
    set new_y [map_band $y $old_spine_high $old_die_top $new_spine_high $new_die_top]
  }
  if {$new_y != $y} {
    $inst setLocation $x $new_y
    incr moved
  }
}
puts [format "outline %.3f x %.3f um, spine %.3f to %.3f, %d cells moved" \
  $die_width $die_height $spine_low $spine_high $moved]

# ROWS, TAPS AND LANE BLOCKAGES
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $::env(MACRO_HALO_X) -halo_width_y $::env(MACRO_HALO_Y)
foreach index [dict keys $lane_places] {
  lassign [dict get $lane_places $index] x y orient
  create_blockage -region [list [expr {$x - $::env(MACRO_HALO_X)}] [expr {$y - $::env(MACRO_HALO_Y)}] \
    [expr {$x + $lane_width + $::env(MACRO_HALO_X)}] [expr {$y + $lane_height + $::env(MACRO_HALO_Y)}]]
}

# LEGAL PLACEMENT
# The legal start is the revision's counterpart of global placement, where
# utilization is read.
detailed_placement
check_placement -verbose
write_def $results/3_1_gplace.def
foreach {inst status} $fixed {
  $inst setPlacementStatus $status
}

# POWER GRID
# The signal pins keep their revision A shapes; the grid's M9 pins are new.
source $::env(PDN_TCL)

set out [open $reports/outline.rpt w]
puts $out [format "die_um %.3f %.3f" $die_width $die_height]
puts $out [format "lane_um %.3f %.3f" $lane_width $lane_height]
puts $out [format "channel_um %.3f" $channel]
puts $out [format "spine_um %.3f %.3f" $spine_low $spine_high]
puts $out [format "cells_moved %d" $moved]
close $out

save_stage 2_floorplan
report_stage 2_floorplan
