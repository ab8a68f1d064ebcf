source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/top/views.tcl

load_stage 5_route 1

# A metal-only ECO adds no cell, so it takes no slew buffer.
if {!([info exists ::env(ECO_METAL_ONLY)] && $::env(ECO_METAL_ONLY))} {
  source $::env(FLOW_DIR)/top/slew_buffers.tcl
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# DATABASE AND GDS
# Both are written before extraction, which drops the router's patches. The
# GDS takes the lanes' own GDS, whose SRAM cells are empty.
save_stage 6_final
source $::env(GDS_TCL)

# PARASITICS AND TIMING
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/6_final.spef
read_spef $results/6_final.spef
read_sdc $::env(SDC_FILE)
report_stage 6_final
report_clock_skew > $reports/6_final_skew.rpt

