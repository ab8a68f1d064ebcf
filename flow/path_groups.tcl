source $::env(FLOW_DIR)/common.tcl

# Worst setup path into each module of PATH_MODULES and out of each macro of
# PATH_MACROS, and worst setup and hold path from each input of PATH_FROM, at
# a saved stage (PATHS_STAGE), with the wires' estimate of that stage.
set stage $::env(PATHS_STAGE)
set tree_built [expr {[string index $stage 0] >= 4}]
load_stage $stage $tree_built
if {[string index $stage 0] >= 5} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

proc summary {name ends} {
  if {![llength $ends]} {
    return [format "%-16s no path" $name]
  }
  # One path comes back for each path group; the worst of them counts.
  set end [lindex [lsort -real -command {apply {{a b} {
    expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $ends] 0]
  format "%-16s %7.1f ps  %s -> %s" $name [get_property $end slack] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
}

set file $reports/path_groups_$stage.rpt
set out [open $file w]
foreach module $::env(PATH_MODULES) {
  set cells [get_cells $module.*]
  set ends [find_timing_paths -path_delay max -to $cells -group_path_count 1]
  puts $out [summary "to $module" $ends]
}
foreach macro $::env(PATH_MACROS) {
  set ends [find_timing_paths -path_delay max -from [get_cells $macro] -group_path_count 1]
  puts $out [summary "from $macro" $ends]
}
foreach pattern $::env(PATH_FROM) {
  set ports [get_ports $pattern]
  puts $out [summary "from $pattern" [find_timing_paths -path_delay max -from $ports -group_path_count 1]]
  puts $out [summary "hold $pattern" [find_timing_paths -path_delay min -from $ports -group_path_count 1]]
}
close $out
set out [open $file a]
foreach module $::env(PATH_MODULES) {
  puts $out "\n# worst path into $module"
  close $out
  report_checks -path_delay max -to [get_cells $module.*] -fields {fanout capacitance slew} -digits 1 >> $file
  set out [open $file a]
}
close $out
