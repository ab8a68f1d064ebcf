source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scan.tcl

read_views
read_verilog $::env(SYNTH_NETLIST)
link_design $design
read_constraints

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# CELL AREA AS PLACED
# Every flop is counted at the size of its scan twin, since the swap comes
# before utilization is read.
proc master_area {master} {
  set dbu [[ord::get_db_block] getDefUnits]
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set twin [scan_twin $master]
  if {$twin ne ""} {
    set master $twin
    incr flops
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}

# OUTLINE
# The core holds cells, taps and macros at CORE_UTILIZATION percent with a
# width over height of CORE_ASPECT. Taps depend on the outline, so the outline
# is worked out again from the taps of the last try until it settles.
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect $::env(CORE_ASPECT)
set min_height $::env(CORE_MIN_HEIGHT)

# The die keeps a margin of CORE_MARGIN around the core, so that the outer
# rails lie inside it with their vias.
set margin $::env(CORE_MARGIN)

proc clear_floorplan {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      odb::dbInst_destroy $inst
    }
  }
  foreach row [$block getRows] {
    odb::dbRow_destroy $row
  }
}

proc place_taps {} {
  tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) \
    -endcap_master $::env(TAP_CELL) \
    -halo_width_x $::env(MACRO_HALO_X) -halo_width_y $::env(MACRO_HALO_Y)
}

# A level whose outline is fixed gives its core as CORE_ROWS rows of
# CORE_SITES sites instead, and utilization follows from it.
set fixed_outline [expr {[info exists ::env(CORE_ROWS)] && $::env(CORE_ROWS) ne ""}]

set tap_area 0.0
set outline {}
for {set try 1} {$try <= 6} {incr try} {
  if {$fixed_outline} {
    set rows $::env(CORE_ROWS)
    set sites $::env(CORE_SITES)
    set height [expr {$rows * $row_height}]
    set width [expr {$sites * $site_width}]
  } else {
    set core_area [expr {($cell_area + $tap_area + $macro_area) / $utilization}]
    set height [expr {max(sqrt($core_area / $aspect), $min_height)}]
    set rows [expr {int(ceil($height / $row_height))}]
    set height [expr {$rows * $row_height}]
    set sites [expr {int(round($core_area / $height / $site_width))}]
    set width [expr {$sites * $site_width}]
  }
  if {$outline eq [list $rows $sites]} break
  set outline [list $rows $sites]

  clear_floorplan
  set die_box [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]
  set core_box [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]
  initialize_floorplan -site $::env(PLACE_SITE) -die_area $die_box -core_area $core_box
  source $::env(MACRO_PLACE_TCL)
  place_taps
  set tap_area 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
      set tap_area [expr {$tap_area + [master_area [$inst getMaster]]}]
    }
  }
  puts [format "outline try %d: %.3f x %.3f um, taps %.1f um2" $try $width $height $tap_area]
}

source $::env(TRACKS_TCL)
set_layers

set out [open $reports/outline.rpt w]
puts $out [format "cells_um2 %.2f" $cell_area]
puts $out [format "flops %d" $flops]
puts $out [format "taps_um2 %.2f" $tap_area]
puts $out [format "macros_um2 %.2f" $macro_area]
puts $out [format "utilization_pct %.2f" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / ($width * $height)}]]
puts $out [format "core_um %.3f %.3f" $width $height]
puts $out [format "die_um %.3f %.3f" [lindex $die_box 2] [lindex $die_box 3]]
puts $out [format "rows %d" $rows]
puts $out [format "sites %d" $sites]
close $out

# SCAN FLOPS
replace_scan_flops $::env(SCAN_ENABLE)

# POWER GRID AND PINS
source $::env(PDN_TCL)
source $::env(PIN_PLACE_TCL)

save_stage 2_floorplan
