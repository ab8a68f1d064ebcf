source $::env(FLOW_DIR)/common.tcl

set corner $::env(CORNERS)
load_stage 6_final 1 $results/views.sdc
read_spef $results/6_final.spef

# CLOCK ARRIVALS
# Each clock's mean register arrival at this corner, which the hand-off
# constraints add to the port budgets.
set arrivals [open $results/views_$corner.arrival w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  puts $arrivals "$name [format %.3f [mean_clock_arrival $name]]"
}
close $arrivals

# TIMING VIEW
write_timing_model -corner $corner -library_name ${design}_$corner $results/${design}_$corner.lib

# ABSTRACT
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/$design.lef
}
