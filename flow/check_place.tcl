source $::env(FLOW_DIR)/common.tcl

load_stage 3_place

# CONSTRAINTS
# Every endpoint must be timed. Constraints that match nothing are found in
# this session's log by the make target.
set file $reports/3_place_check_setup.rpt
check_setup -verbose > $file
set stream [open $file]
set text [read $stream]
close $stream
if {[regexp -line {^Warning: There (is|are) \d+ unconstrained endpoint} $text]} {
  error "check: unconstrained endpoints, see $file"
}

# PLACEMENT AND SUPPLIES
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}
puts "check: constraints, placement and supplies pass"
