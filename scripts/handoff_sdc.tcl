# Writes a level's hand-off constraints for one mode: the flow's constraints
# evaluated with that mode, every command printed with plain values, and the
# port budgets that the flow counts from the mean clock arrival turned into
# delays against the clock.
#
#   tclsh scripts/handoff_sdc.tcl DESIGN MODE CONSTRAINTS ARRIVALS... > OUT.sdc
#
# ARRIVALS are the views stage's files, one a corner, each a line
# 'CLOCK PS' per clock. Setup is ruled by the slow corner and hold by the fast
# one, so -max delays take the slow corner's arrival and -min delays the
# fast corner's.

lassign $argv design mode constraints
set arrival_files [lrange $argv 3 end]
if {$mode ni {func shift} || ![llength $arrival_files]} {
  puts stderr "usage: tclsh handoff_sdc.tcl DESIGN func|shift CONSTRAINTS ARRIVALS..."
  exit 2
}

# ARRIVALS
set corners {}
foreach path $arrival_files {
  set corner [regsub {^.*views_(.*)\.arrival$} $path {\1}]
  set handle [open $path]
  foreach line [split [read $handle] \n] {
    if {[string trim $line] eq ""} continue
    if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
      puts stderr "$path: unreadable line '$line'"
      exit 1
    }
    dict set arrival [lindex $line 0] $corner [lindex $line 1]
  }
  close $handle
  lappend corners $corner
}

set ruling {-max slow -min fast}
proc arrival_at {clock side} {
  set corner [dict get $::ruling $side]
  if {![dict exists $::arrival $clock $corner]} { error "no $corner arrival of clock $clock" }
  dict get $::arrival $clock $corner
}

# OBJECTS
# A query gives a list of {kind name} pairs, so that lists of them join as
# the constraints join collections.
set kinds {::port get_ports ::pin get_pins ::clock get_clocks ::lib_cell get_lib_cells ::raw {}}

proc objects {kind names} { lmap name $names { list $kind $name } }
proc get_ports {names} { objects ::port $names }
proc get_pins {names} { objects ::pin $names }
proc get_clocks {names} { objects ::clock $names }
proc get_lib_cells {names} { objects ::lib_cell $names }
proc all_inputs {args} { list [list ::raw [concat all_inputs $args]] }
proc all_outputs {args} { list [list ::raw [concat all_outputs $args]] }
proc all_clocks {} { list [list ::raw all_clocks] }

proc is_collection {value} {
  if {[catch {llength $value} count] || $count == 0} { return 0 }
  foreach item $value {
    if {[catch {llength $item} size] || $size != 2 || ![dict exists $::kinds [lindex $item 0]]} { return 0 }
  }
  return 1
}

proc collection_text {value} {
  set groups {}
  foreach item $value {
    lassign $item kind name
    if {$kind ne "::raw" && [llength $groups] && [lindex $groups end 0] eq $kind} {
      lset groups end 1 [concat [lindex $groups end 1] [list $name]]
    } else {
      lappend groups [list $kind [list $name]]
    }
  }
  set texts [lmap group $groups { query_text $group }]
  if {[llength $texts] == 1} { return [lindex $texts 0] }
  return "\[list [join $texts]\]"
}

proc query_text {group} {
  lassign $group kind names
  if {$kind eq "::raw"} { return "\[[lindex $names 0]\]" }
  set names [lmap name $names { expr {[regexp {[\[\]\\ ]} $name] ? "{$name}" : $name} }]
  if {[llength $names] == 1} { return "\[[dict get $::kinds $kind] [lindex $names 0]\]" }
  return "\[[dict get $::kinds $kind] {[join $names]}\]"
}

proc number_text {value} {
  if {[string is double -strict $value] && ![string is integer -strict $value]} {
    return [regsub {\.?0+$} [format %.3f $value] {}]
  }
  return $value
}

proc emit {command args} {
  set words [list $command]
  foreach arg $args {
    if {[is_collection $arg]} {
      lappend words [collection_text $arg]
    } elseif {[string is double -strict $arg]} {
      lappend words [number_text $arg]
    } elseif {[regexp {\s} $arg]} {
      lappend words "{$arg}"
    } else {
      lappend words $arg
    }
  }
  lappend ::written [join $words]
}

# COMMANDS
foreach command {create_clock set_clock_uncertainty set_timing_derate set_case_analysis set_driving_cell
                 set_load set_max_delay set_min_delay set_false_path set_multicycle_path set_clock_groups
                 set_propagated_clock set_input_transition set_max_transition set_max_fanout} {
  proc $command {args} "emit $command {*}\$args"
}

# Port delays: '-at_mean_arrival CLOCK' from at_mean_arrival becomes the
# clock's arrival added to an input's budget or taken from an output's.
proc port_delay {command direction args} {
  set words {}
  set clock ""
  set side ""
  set value ""
  set index 0
  while {$index < [llength $args]} {
    set arg [lindex $args $index]
    switch -- $arg {
      -at_mean_arrival {
        set clock [lindex $args [incr index]]
      }
      -max - -min {
        if {$side ne ""} { error "$command with both -max and -min" }
        set side $arg
        lappend words $arg
      }
      -clock {
        lappend words $arg [lindex $args [incr index]]
      }
      default {
        if {[string is double -strict $arg]} {
          set value $arg
          set value_at [llength $words]
        }
        lappend words $arg
      }
    }
    incr index
  }
  if {$clock ne ""} {
    if {$side eq ""} { error "$command against a mean arrival needs -max or -min" }
    if {$value eq ""} { error "$command has no delay value" }
    set shift [arrival_at $clock $side]
    set value [expr {$direction eq "in" ? $value + $shift : $value - $shift}]
    lset words $value_at $value
  }
  emit $command {*}$words
}
proc set_input_delay {args} { port_delay set_input_delay in {*}$args }
proc set_output_delay {args} { port_delay set_output_delay out {*}$args }

# The flow's budget helper: the arrival stands for the clock's mean.
proc at_mean_arrival {clock} { list -clock $clock -at_mean_arrival $clock }
proc mean_clock_arrival {args} { error "mean_clock_arrival has no single value in a hand-off SDC" }
rename source tcl_source
proc source {path} {
  if {[file tail $path] ne "sdc.tcl"} { error "the constraints source $path, which a hand-off SDC can't carry" }
}
proc unknown {args} { error "no hand-off form for the command '[lindex $args 0]'" }

# EVALUATION
set ::env(SIGNOFF_MODE) $mode
set written {}
if {[catch {tcl_source $constraints} message]} {
  puts stderr "$constraints, mode $mode: $message"
  exit 1
}

# OUTPUT
set clocks [lsort [dict keys $arrival]]
puts "# $design, mode $mode: hand-off constraints, generated by scripts/handoff_sdc.tcl from"
puts "# $constraints and the routed layout's mean clock arrivals (ps):"
foreach clock $clocks {
  puts "#   $clock: [join [lmap corner $corners { format {%s %.3f} $corner [dict get $arrival $clock $corner] }] {, }]"
}
puts "# Port delays count from the clock's edge at the block's pin: an input's"
puts "# budget plus the clock's arrival, an output's budget less it, with the slow"
puts "# corner's arrival in -max delays and the fast corner's in -min delays."
puts "# Times in ps, capacitances in fF."
puts ""
foreach line $written { puts $line }
