source $::env(ECO_ROUTE_HOOK)

# SLEW BUFFERS
# The routed repair can rebuild a cone far from its drivers, and an ECO can
# tap a released net far away, which leaves a long wire behind a weak cell.
# The loads that are over the slew limit on extracted wires, or within 10% of
# it, and the loads of the same net as far from its driver, move to a buffer
# at the driver. Every other cell keeps its master and place.
set block [ord::get_db_block]
set db [ord::get_db]
set slew_buffer $::env(SLEW_BUFFER)
set slew_limit 320.0
set slew_share 0.9

extract_for_timing
set_max_transition [expr {$slew_limit * $slew_share}] [current_design]
with_output_to_variable text { report_check_types -max_slew -violators -digits 1 }
set_max_transition $slew_limit [current_design]

set slow_loads [dict create]
foreach line [split $text "\n"] {
  if {[regexp {^\s*(\S+)/([^/\s]+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name pin]} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "slew buffers: no instance $name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      dict lappend slow_loads [$iterm getNet] $iterm
    }
  }
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc distance {from to} {
  lassign [[$from getInst] getLocation] from_x from_y
  lassign [[$to getInst] getLocation] to_x to_y
  expr {abs($from_x - $to_x) + abs($from_y - $to_y)}
}

begin_layout_edits
set buffered {}
dict for {net loads} $slow_loads {
  set name [$net getName]
  set driver [driver_of $net]
  if {$driver eq ""} {
    puts "slew buffers: $name has no driving cell, left as it is"
    continue
  }
  set reach [tcl::mathfunc::min {*}[lmap iterm $loads { distance $driver $iterm }]]
  set moved {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [distance $driver $iterm] >= $reach} {
      lappend moved $iterm
    }
  }

  # Buffers of an earlier level keep their names.
  set index [llength $buffered]
  while {[$block findInst slew_buffer_$index] ne "NULL"} {
    incr index
  }
  set buffer [odb::dbInst_create $block [$db findMaster $slew_buffer] slew_buffer_$index]
  set output [odb::dbNet_create $block slew_buffer_${index}_net]
  [$buffer findITerm A] connect $net
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm Y] connect $output
  $buffer setLocation {*}[[$driver getInst] getLocation]
  $buffer setPlacementStatus PLACED
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend buffered $buffer
  puts "slew buffers: $name, [llength $moved] loads from [[$driver getInst] getName] to slew_buffer_$index"
}

if {[llength $buffered]} {
  set held {}
  foreach inst [$block getInsts] {
    if {$inst ni $buffered} {
      lappend held $inst [$inst getPlacementStatus] [$inst isDoNotTouch]
      $inst setPlacementStatus FIRM
      $inst setDoNotTouch 1
    }
  }
  set route_args [list -bottom_routing_layer M2 -top_routing_layer $::env(TOP_LAYER)]
  set faults [finish_layout_edits $route_args $::env(SETUP_MARGIN) $::env(HOLD_MARGIN)]
  if {$faults > 0} {
    error "wiring faults after the slew buffers: $faults"
  }
  foreach {inst status untouched} $held {
    $inst setPlacementStatus $status
    $inst setDoNotTouch $untouched
  }
}
puts "slew buffers: [llength $buffered] added"

# What the next extraction reads near the limit is left for sign-off to judge.
extract_for_timing
set_max_transition [expr {$slew_limit * $slew_share}] [current_design]
report_check_types -max_slew -violators -digits 1
set_max_transition $slew_limit [current_design]
