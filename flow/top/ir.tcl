source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/top/views.tcl

load_stage $::env(IR_STAGE)

# M8 and M9 carry no resistance in the platform, which stops the analysis.
# Sign-off takes 0.01 for both (0.4 ohm a square at the least width).
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# The bump pads are the sources that scripts/top_bumps.py writes.
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner slow -vsrc $results/bumps_$net.vsrc \
    -voltage_file $reports/ir_$net.csv
}
