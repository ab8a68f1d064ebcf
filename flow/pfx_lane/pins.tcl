# PIN ORDER
# Data-flow order from west to east along the north edge, with the clock in
# the middle of the edge.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]

proc ports_like {patterns} {
  set names {}
  foreach pattern $patterns {
    set found [lmap bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[$bterm getSigType] in {POWER GROUND}} continue
      if {![string match $pattern $name]} continue
      set name
    }]
    lappend names {*}[lsort -dictionary $found]
  }
  return $names
}

set groups {
  {in_valid in_last in_user* in_data*}
  {in_credit}
  {cfg_slot_enable* cfg_pair_enable* cfg_gap_limit*}
  {rst_n}
  {rec_valid rec_ready rec_data*}
  {scan_en scan_in* scan_out*}
}
set order {}
foreach group $groups {
  lappend order {*}[ports_like $group]
}
set middle [expr {[llength $order] / 2}]
set order [linsert $order $middle clk]

set placed [llength [ports_like *]]
if {$placed != [llength $order]} {
  error "pins: [llength $order] ports in the order, $placed in the design"
}

# FREE TRACKS
# Pins sit on M5 tracks that keep clear of the M5 supply straps by the
# layer's spacing, and of the die's corners by PIN_CORNER_KEEPOUT.
set layer [[ord::get_db_tech] findLayer $::env(PIN_LAYER)]
set pitch [$layer getPitchX]
set offset [lindex [[$block findTrackGrid $layer] getGridX] 0]
set clearance [expr {[$layer getSpacing] + [$layer getWidth]}]
set keepout [expr {round($::env(PIN_CORNER_KEEPOUT) * $dbu)}]

set straps {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne $layer} continue
      lappend straps [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
    }
  }
}

set free {}
for {set x $offset} {$x < [$die xMax]} {incr x $pitch} {
  if {$x < [$die xMin] + $keepout || $x > [$die xMax] - $keepout} continue
  set clear 1
  foreach strap $straps {
    lassign $strap low high
    if {$x > $low && $x < $high} {
      set clear 0
      break
    }
  }
  if {$clear} {
    lappend free $x
  }
}

# PLACEMENT
# Pins spread evenly over the free tracks.
set step [expr {double([llength $free]) / [llength $order]}]
if {$step < 2} {
  error "pins: [llength $free] free tracks for [llength $order] pins"
}
set top [expr {double([$die yMax]) / $dbu}]
set index 0
foreach name $order {
  set x [lindex $free [expr {int(($index + 0.5) * $step)}]]
  place_pin -pin_name $name -layer $::env(PIN_LAYER) \
    -location [list [expr {double($x) / $dbu}] $top] -force_to_die_boundary
  incr index
}
puts "pins: [llength $order] pins on [llength $free] free $::env(PIN_LAYER) tracks of the north edge"
