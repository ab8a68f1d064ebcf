# SETTINGS
# One mode at one corner, as flat_timing.py sets them
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set report $::env(FLAT_REPORT)

foreach name {FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_LANE_NETLIST FLAT_LANE_SPEF FLAT_SDC} {
  if {![file isfile $::env($name)]} {
    error "flat_timing: missing $name file $::env($name)"
  }
}

# LIBRARIES
foreach lib $::env(FLAT_LIBS) {
  if {![file isfile $lib]} {
    error "flat_timing: missing library $lib"
  }
  read_liberty $lib
}

# NETLISTS
# The lane's netlist defines the module that the top instantiates, so the
# design links flat through every copy.
read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design $::env(FLAT_TOP)

set lane_module $::env(FLAT_LANE_MODULE)
set lanes [lmap cell [get_cells -quiet -filter "ref_name == $lane_module"] { get_full_name $cell }]
if {![llength $lanes]} {
  error "flat_timing: the top holds no $lane_module"
}

# Every instance needs a timing view but the physical cells, which the
# reader would otherwise keep as empty boxes.
set masters [dict create]
foreach cell [get_cells -hierarchical *] {
  dict incr masters [get_property $cell ref_name]
}
set instances 0
foreach {master count} $masters {
  if {[get_lib_cells -quiet */$master] ne ""} {
    incr instances $count
  } elseif {$master ne $lane_module && ![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    error "flat_timing: $count instances of $master have no timing view"
  }
}

# PARASITICS
# ASAP7 has one extraction corner, so each corner reads the same files.
read_spef $::env(FLAT_TOP_SPEF)
foreach lane $lanes {
  read_spef -path $lane $::env(FLAT_LANE_SPEF)
}

# CONSTRAINTS
# The top's SDC picks its mode from SIGNOFF_MODE, and counts port budgets
# from the built tree.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# The lane's SDC derates its SRAMs, which have a typical view only, by 10%.
# The top's SDC has no SRAM of its own, so the same derate is set here.
set srams [get_lib_cells -quiet */fakeram_256x64]
if {[llength $srams]} {
  set_timing_derate -early 0.90 -cell_delay $srams
  set_timing_derate -late 1.10 -cell_delay $srams
}

# ANNOTATION
# A driver without parasitics counts only if its net has a load. Unused
# outputs of adders and SRAMs drive nothing.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    error "flat_timing: unread annotation line: $line"
  }
  if {$net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend unannotated $name
  }
}

# REPORTS
# Up to 20 paths of each group, the worst first
set paths [open "$report.paths" w]
set summary {}
foreach side {max min} {
  with_output_to_variable text [list report_checks -path_delay $side -sort_by_slack -group_path_count 20 \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits 1]
  puts $paths $text
  if {![regexp {Startpoint: (\S+)} $text -> from] || ![regexp {Endpoint: (\S+)} $text -> to]} {
    error "flat_timing: no $side path to report"
  }
  lappend summary [format "%.1f %.1f %s %s" [sta::worst_slack -$side] [sta::total_negative_slack -$side] $from $to]
}
close $paths

set stream [open $report w]
puts $stream "mode $mode corner $corner instances $instances lanes $lanes"
puts $stream "setup wns tns from to: [lindex $summary 0]"
puts $stream "hold wns tns from to: [lindex $summary 1]"
puts $stream "unannotated [llength $unannotated] [lrange $unannotated 0 19]"
close $stream

puts "flat_timing: mode $mode corner $corner instances $instances lanes [llength $lanes]"
puts "flat_timing: setup [lindex $summary 0]"
puts "flat_timing: hold [lindex $summary 1]"
puts "flat_timing: unannotated [llength $unannotated]"
puts "flat_timing: done"
