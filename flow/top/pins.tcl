# PIN REGIONS
# West and east pins stay inside the band that the spine covers in both
# revisions. South pins sit below the channels and the edge margins, so
# that their wires reach the spine without crossing a lane; the register
# port, clocks and resets take the middle channel, under the bridge.
proc edge_range {low high} {
  format "%.3f-%.3f" $low $high
}

set pin_inset 0.2
set band [edge_range [expr {$band_low + $pin_inset}] [expr {$band_high - $pin_inset}]]

set hit_ports [get_ports {hit_tvalid hit_tready hit_tdata[*] hit_tuser[*] hit_tdest[*] hit_tlast hit_lane_ready[*]}]
set_io_pin_constraint -pin_names $hit_ports -region left:$band
set_io_pin_constraint -pin_names [get_ports {feat_valid feat_ready feat_data[*]}] -region right:$band

# south segments: west margin, three channels, east margin
set segments {}
lappend segments [list $pin_inset [expr {$edge_x - $pin_inset}]]
for {set column 0} {$column < 3} {incr column} {
  set east_of [lindex [column_span $column] 1]
  lappend segments [list [expr {$east_of + $pin_inset}] [expr {$east_of + $channel - $pin_inset}]]
}
lappend segments [list [expr {$die_width - $edge_x + $pin_inset}] [expr {$die_width - $pin_inset}]]

proc south_region {segment} {
  return bottom:[edge_range {*}$segment]
}

set middle_ports [get_ports {clk reg_clk rst_n reg_rst_n reg_req reg_we reg_addr[*] reg_wdata[*] reg_ack reg_rdata[*]
                             scan_en test_mode scan_in[32] scan_in[33] scan_in[34] scan_out[32] scan_out[33] scan_out[34]}]
set_io_pin_constraint -pin_names $middle_ports -region [south_region [lindex $segments 2]]

# Lane chains 8c to 8c+7 belong to column c.
set chain_segments {0 1 3 4}
for {set column 0} {$column < 4} {incr column} {
  set names {}
  for {set chain [expr {8 * $column}]} {$chain < 8 * $column + 8} {incr chain} {
    lappend names scan_in\[$chain\] scan_out\[$chain\]
  }
  set_io_pin_constraint -pin_names [get_ports $names] \
    -region [south_region [lindex $segments [lindex $chain_segments $column]]]
}

# PLACE
# With PIN_PLACES the pins are not placed anew: every signal pin takes its
# layer, shape and place from that pin definition, so that a chip wires the
# level exactly as the one that wrote it.
proc place_pins_as {file} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set stream [open $file]
  set text [read $stream]
  close $stream
  if {![regexp {UNITS DISTANCE MICRONS (\d+) ;} $text match def_units]} {
    error "pins: $file gives no units"
  }
  set scale [expr {double([$block getDbUnitsPerMicron]) / $def_units}]
  set pin {- (\S+) \+ NET \S+ \+ DIRECTION \S+ \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ PLACED \( (-?\d+) (-?\d+) \) N ;}
  set placed 0
  foreach {match name layer x1 y1 x2 y2 x y} [regexp -all -inline -- $pin $text] {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "pins: $name of $file is not a port"
    }
    set box [lmap value [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]] {
      expr {round($value * $scale)}
    }]
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] {*}$box
    $bpin setPlacementStatus PLACED
    incr placed
  }
  set signals 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$placed != $signals} {
    error "pins: $placed of $signals signal ports placed from $file"
  }
  puts "pins: $placed signal pins placed as in $file"
}

if {[info exists ::env(PIN_PLACES)] && $::env(PIN_PLACES) ne ""} {
  place_pins_as $::env(PIN_PLACES)
} else {
  place_pins -hor_layers $::env(PIN_HOR_LAYERS) -ver_layers $::env(PIN_VER_LAYERS) \
    -exclude top:* -corner_avoidance 0
}
