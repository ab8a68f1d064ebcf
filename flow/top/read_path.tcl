source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/top/views.tcl

# The register read path, from the bridge's address to the read multiplexer's
# output register, on a level's final database and parasitics at SS.
set from $::env(READ_PATH_FROM)
read_views
read_db $from/6_final.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $from/6_final.spef

set report $::env(READ_PATH_REPORT)
report_checks -path_delay max -from [get_pins u_reg_bridge.access_address*/CLK] \
  -to [get_pins u_config.read_data*/D] -fields {capacitance slew} -digits 1 > $report
report_checks -path_delay max -through [get_pins u_reg_bridge.held_data*/D] -digits 1 >> $report

# SCORE PATH
# From the score pipelines' stage-4 registers through the 50-bit adder and
# its clamp to the output stage, the worst path and the worst through each
# clamp's select, the net that ECO2 forces.
report_checks -path_delay max -from [get_pins u_score.pipeline*/CLK] -to [get_pins u_out_stage.*/D] \
  -digits 1 >> $report
report_checks -path_delay max -through [get_pins $::env(SCORE_SELECT_PINS)] -digits 1 >> $report
