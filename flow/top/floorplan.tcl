source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/top/views.tcl

read_views
read_verilog $::env(SYNTH_NETLIST)
link_design $design
read_constraints

source $::env(FLOW_DIR)/top/geometry.tcl

# OUTLINE
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(TRACKS_TCL)
set_layers

# LANES
foreach lane $::env(TOP_LANES) index [lsort -integer [dict keys $lane_places]] {
  lassign [dict get $lane_places $index] x y orient
  place_macro -macro_name $lane -location [list $x $y] -orientation $orient -exact
  [$block findInst $lane] setPlacementStatus FIRM
}

# ROWS AND TAPS
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $::env(MACRO_HALO_X) -halo_width_y $::env(MACRO_HALO_Y)

# The rows end at the halo around each lane, and these blockages keep the
# placer and the repairs off the lanes too.
foreach index [dict keys $lane_places] {
  lassign [dict get $lane_places $index] x y orient
  create_blockage -region [list [expr {$x - $::env(MACRO_HALO_X)}] [expr {$y - $::env(MACRO_HALO_Y)}] \
    [expr {$x + $lane_width + $::env(MACRO_HALO_X)}] [expr {$y + $lane_height + $::env(MACRO_HALO_Y)}]]
}

set out [open $reports/outline.rpt w]
puts $out [format "die_um %.3f %.3f" $die_width $die_height]
puts $out [format "lane_um %.3f %.3f" $lane_width $lane_height]
puts $out [format "column_pitch_um %.3f" $column_pitch]
puts $out [format "channel_um %.3f" $channel]
puts $out [format "spine_um %.3f %.3f" $spine_low $spine_high]
puts $out [format "pin_band_um %.3f %.3f" $band_low $band_high]
puts $out [format "revb_die_um %.3f %.3f" $die_width $revb_die_height]
close $out
puts [format "outline %.3f x %.3f um, spine %.3f to %.3f, west and east pin band %.3f to %.3f" \
  $die_width $die_height $spine_low $spine_high $band_low $band_high]

# SCAN FLOPS
replace_scan_flops $::env(SCAN_ENABLE)

# POWER GRID AND PINS
source $::env(PDN_TCL)
source $::env(FLOW_DIR)/top/pins.tcl

save_stage 2_floorplan
report_stage 2_floorplan
