source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/top/views.tcl

# The register read path, from the bridge's address to the read multiplexer's
# output register, on the final parasitics at the slow corner.
load_stage 6_final 1
read_spef $results/6_final.spef
report_checks -path_delay max -from [get_pins u_reg_bridge.access_address*/CLK] \
  -to [get_pins u_config.read_data*/D] -fields {capacitance slew} -digits 1 > $reports/read_path.rpt
report_checks -path_delay max -through [get_pins u_reg_bridge.held_data*/D] -digits 1 >> $reports/read_path.rpt
