set design $::env(DESIGN)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports

# LIBRARIES
# The corners of CORNERS: slow is SS, for setup, fast is FF, for hold, and
# typical is TT. Macros take MACRO_LIBS_SLOW and the like where a level gives
# them, else MACRO_LIBS; the SRAM has one view, read into each corner.
proc read_libraries {} {
  set corners $::env(CORNERS)
  define_corners {*}$corners
  foreach corner $corners {
    set name [string toupper $corner]
    set macros $::env(MACRO_LIBS)
    if {[info exists ::env(MACRO_LIBS_$name)] && $::env(MACRO_LIBS_$name) ne ""} {
      set macros $::env(MACRO_LIBS_$name)
    }
    foreach lib [concat $::env(${name}_LIBS) $macros] {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_views {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_libraries
}

# CONSTRAINTS AND WIRES
proc read_constraints {{sdc ""}} {
  if {$sdc eq ""} {
    set sdc $::env(SDC_FILE)
  }
  read_sdc $sdc
  source $::env(SETRC_TCL)
  set_dont_use $::env(DONT_USE_CELLS)
  if {$::env(PNR_SETTINGS_TCL) ne ""} {
    source $::env(PNR_SETTINGS_TCL)
  }
}

proc set_layers {} {
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
}

# STAGES
# Behind the tree the constraints are read with the tree marked as built, so
# that port budgets count from its mean arrival.
proc load_stage {name {tree_built 0} {sdc ""}} {
  read_views
  read_db $::results/$name.odb
  set ::clock_tree_built $tree_built
  read_constraints $sdc
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
  set_layers
}

proc save_stage {name} {
  write_db $::results/$name.odb
  write_def $::results/$name.def
  write_verilog $::results/$name.v
}

proc report_stage {name} {
  set file $::reports/$name.rpt
  report_design_area > $file
  report_worst_slack -max -digits 1 >> $file
  report_tns -max -digits 1 >> $file
  report_worst_slack -min -digits 1 >> $file
  report_tns -min -digits 1 >> $file
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 1 >> $file
  report_checks -path_delay min -group_path_count 3 -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  puts [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $name \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
}
