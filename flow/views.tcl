source $::env(FLOW_DIR)/common.tcl

set corner $::env(CORNERS)
load_stage 6_final 1 $results/views.sdc
read_spef $results/6_final.spef

# TIMING VIEW
write_timing_model -corner $corner -library_name ${design}_$corner $results/${design}_$corner.lib

# ABSTRACT
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/$design.lef
}
