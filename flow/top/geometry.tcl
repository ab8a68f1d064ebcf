# The outline follows from the lane's abstract and the settings, snapped to
# the site (x) and the row (y).
set block [ord::get_db_block]
set lane_master [[ord::get_db] findMaster pfx_lane]
set dbu [$block getDbUnitsPerMicron]
set lane_width  [expr {double([$lane_master getWidth]) / $dbu}]
set lane_height [expr {double([$lane_master getHeight]) / $dbu}]

set site_name $::env(PLACE_SITE)
foreach library [[ord::get_db] getLibs] {
  set site [$library findSite $site_name]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

proc snap_up {value step} {
  expr {ceil($value / $step - 1e-6) * $step}
}

set core_margin [snap_up $::env(CORE_MARGIN) $row_height]
set lane_halo   $::env(MACRO_HALO_Y)
set edge_x      [snap_up $::env(TOP_EDGE_X) $site_width]
set edge_y      [snap_up $::env(TOP_EDGE_Y) $row_height]
set spine       [snap_up $::env(TOP_SPINE_HEIGHT) $row_height]
set column_pitch [snap_up [expr {$lane_width + $::env(TOP_CHANNEL)}] $site_width]
set lane_rows_height [snap_up $lane_height $row_height]
set channel     [expr {$column_pitch - $lane_width}]

set die_width  [expr {2 * $edge_x + 3 * $column_pitch + $lane_width}]
set die_width  [snap_up $die_width $site_width]
set die_height [expr {2 * $edge_y + 2 * $lane_rows_height + $spine}]

# Column c: lane 2c south in R0, lane 2c+1 north in MX, so both pin edges face
# the spine.
#
# The top reaches the lanes' M5 pins from M6. A via there needs an M6 track
# that crosses the pin with the via's M5 enclosure inside the pin's edge, so
# each row of lanes moves up by less than one M6 pitch until a track runs
# that far inside its pin edge (when the lane grew by 1.9 um, its pins in
# the south row lost every access point).
set track_offset $::env(TOP_PIN_TRACK_OFFSET)
set track_pitch  $::env(TOP_PIN_TRACK_PITCH)
set track_inset  $::env(TOP_PIN_TRACK_INSET)
proc track_shift {edge target} {
  global track_offset track_pitch
  set shift [expr {fmod($track_offset + $target - $edge, $track_pitch)}]
  if {$shift < 0} {
    set shift [expr {$shift + $track_pitch}]
  }
  expr {round($shift * 1000) / 1000.0}
}
set south_y   [expr {$edge_y + [track_shift [expr {$edge_y + $lane_height}] $track_inset]}]
set north_y   [expr {$edge_y + $lane_rows_height + $spine}]
set north_y   [expr {$north_y + [track_shift $north_y [expr {-$track_inset}]]}]
set spine_low  [expr {$south_y + $lane_height}]
set spine_high $north_y
set lane_places {}
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$edge_x + $column * $column_pitch}]
  dict set lane_places [expr {2 * $column}]     [list $x $south_y R0]
  dict set lane_places [expr {2 * $column + 1}] [list $x $north_y MX]
}

# Revision B: each lane loses TOP_REVB_LANE_CUT at its top, so the spine moves
# down by one cut and the die by two. Pins on the west and east stay where the
# spine is in both revisions.
set revb_cut  $::env(TOP_REVB_LANE_CUT)
set band_low  $spine_low
set band_high [expr {$spine_high - $revb_cut}]
set revb_die_height [expr {$die_height - 2 * $revb_cut}]

proc column_span {column} {
  global edge_x column_pitch lane_width
  set x [expr {$edge_x + $column * $column_pitch}]
  list $x [expr {$x + $lane_width}]
}
