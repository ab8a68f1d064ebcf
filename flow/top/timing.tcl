source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/top/views.tcl

# One corner a session, as sign-off times them.
set stage $::env(TIMING_STAGE)
set corner $::env(CORNERS)
load_stage $stage 1
read_spef $results/$stage.spef

# The port budgets' reference register is picked when the constraints are
# read, so they are read again on the extracted wires, as sign-off picks it.
read_sdc $::env(SDC_FILE)

set file $reports/${stage}_$corner.rpt
report_worst_slack -max -digits 1 > $file
report_tns -max -digits 1 >> $file
report_worst_slack -min -digits 1 >> $file
report_tns -min -digits 1 >> $file
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout capacitance slew} \
  -digits 1 >> $file
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 >> $file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
puts [format "%s at %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $stage $corner \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
