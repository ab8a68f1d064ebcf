source $::env(FLOW_DIR)/top/clock_taps.tcl

# TAP BALANCE
# On the detailed routes the taps' registers are timed at SS, and delay
# buffers go ahead of each early tap until it meets the latest tap's mean
# (doc/plan.rst, Clock tree). Global routes misjudged the east taps by 20
# to 40 ps, so the routed wires are measured. The buffers of an earlier
# balance are taken out first, so that a revision measures its own routes.
set block [ord::get_db_block]
set balance_masters $::env(TOP_TAP_DELAY_CELLS)

proc tap_delays {column} {
  global block
  set cells {}
  set net [[[$block findInst clock_tap_$column] findITerm A] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match clock_balance_* [$driver getName]]} break
    lappend cells $driver
    set net [[$driver findITerm A] getNet]
  }
  return $cells
}

proc remove_tap_delay {inst} {
  global block
  unset_dont_touch [$inst getName]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

proc add_tap_delay {column master} {
  global block
  set tap [$block findInst clock_tap_$column]
  set stage [llength [tap_delays $column]]
  set name clock_balance_${column}_$stage
  set input [[$tap findITerm A] getNet]
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set delayed [odb::dbNet_create $block ${name}_net]
  $delayed setSigType CLOCK
  unset_dont_touch [$tap getName]
  [$tap findITerm A] disconnect
  [$delay findITerm A] connect $input
  [$delay findITerm Y] connect $delayed
  [$tap findITerm A] connect $delayed
  set_dont_touch [$tap getName]
  $delay setLocation {*}[$tap getLocation]
  $delay setPlacementStatus PLACED
  return $delay
}

proc timed_arrivals {} {
  extract_for_timing
  return [tap_arrivals]
}

# Only the delay buffers move in legalization, and the nets at them are
# routed again.
proc route_tap_delays {} {
  global block route_args
  set moved {}
  set locked {}
  foreach inst [$block getInsts] {
    if {[string match clock_balance_* [$inst getName]]} {
      lappend moved $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach column {0 1 2 3} {
    set net [[[$block findInst clock_tap_$column] findITerm A] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  foreach inst $moved {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    $inst setPlacementStatus FIRM
    set_dont_touch [$inst getName]
  }
  global_route -end_incremental
  detailed_route {*}$route_args
}

proc format_arrivals {means} {
  join [lmap tap [dict keys $means] { format "%s %.1f" $tap [dict get $means $tap] }] ", "
}

# The measured arrivals set how many buffers each tap takes, at the step of
# one buffer, and the last one of each tap is then sized to the rest.
global_route -start_incremental
foreach column {0 1 2 3} {
  foreach inst [tap_delays $column] {
    remove_tap_delay $inst
  }
}
route_tap_delays
set before [timed_arrivals]
puts "tap balance: taps' register arrivals at SS [format_arrivals $before] ps"

set latest [tcl::mathfunc::max {*}[dict values $before]]
set step $::env(TOP_TAP_DELAY_STEP)
global_route -start_incremental
dict for {tap mean} $before {
  set count [expr {round(($latest - $mean) / $step)}]
  for {set stage 0} {$stage < $count} {incr stage} {
    add_tap_delay $tap [lindex $balance_masters 0]
  }
}
route_tap_delays
set placed [timed_arrivals]
puts "tap balance: with [llength [lsearch -all [lmap inst [$block getInsts] { $inst getName }] clock_balance_*]] buffers [format_arrivals $placed] ps"

# SIZING
# The last buffer of each delayed tap, and then each tap's own buffer, take
# the master that brings the tap nearest to the latest tap's mean, each one
# routed and timed in turn. A tap stays where it is, so it only tries masters
# that fit there; revision B's taps sit on other rows than revision A's, and
# a wider master ran over a tap cell.
proc fits_in_place {inst master_name} {
  global block
  set box [$inst getBBox]
  set master [[ord::get_db] findMaster $master_name]
  set x_low [$box xMin]
  set y_low [$box yMin]
  set x_high [expr {$x_low + [$master getWidth]}]
  set y_high [expr {$y_low + [$master getHeight]}]
  foreach other [$block getInsts] {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$other_box xMin] < $x_high && [$other_box xMax] > $x_low &&
        [$other_box yMin] < $y_high && [$other_box yMax] > $y_low} {
      return 0
    }
  }
  return 1
}

proc size_toward {column inst masters latest} {
  set best ""
  set original [[$inst getMaster] getName]
  set fixed [expr {![string match clock_balance_* [$inst getName]]}]
  foreach master [concat $masters [list ""]] {
    if {$master eq ""} {
      set master [expr {$best eq "" ? $original : $best}]
    } elseif {$fixed && ![fits_in_place $inst $master]} {
      puts "tap balance: $master does not fit at [$inst getName]"
      continue
    }
    global_route -start_incremental
    unset_dont_touch [$inst getName]
    replace_cell [$inst getName] $master
    route_tap_delays
    set_dont_touch [$inst getName]
    set mean [dict get [timed_arrivals] $column]
    if {$best eq "" || abs($latest - $mean) < $best_error} {
      set best $master
      set best_error [expr {abs($latest - $mean)}]
    }
  }
}

set latest [tcl::mathfunc::max {*}[dict values $placed]]
foreach column {0 1 2 3} {
  set cells [tap_delays $column]
  if {$cells ne ""} {
    size_toward $column [lindex $cells 0] $balance_masters $latest
  }
}
set sized [timed_arrivals]
set latest [tcl::mathfunc::max {*}[dict values $sized]]
foreach column {0 1 2 3} {
  size_toward $column [$block findInst clock_tap_$column] $::env(TOP_TAP_CELLS) $latest
}
set after [timed_arrivals]
set spread [expr {[tcl::mathfunc::max {*}[dict values $after]] - [tcl::mathfunc::min {*}[dict values $after]]}]
puts [format "tap balance: sized [format_arrivals $after] ps, spread %.1f ps" $spread]

