source $::env(FLOW_DIR)/common.tcl

load_stage 5_route 1

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# DATABASE AND GDS
# Both are written before extraction, which drops the router's patches.
save_stage 6_final
source $::env(GDS_TCL)

# PARASITICS AND TIMING
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/6_final.spef
read_spef $results/6_final.spef
report_stage 6_final

# SUPPLY DROP
# Fed at the M5 straps, which are the level's pins, with each SRAM at 3 mW
# and inputs toggling at a fifth of the clock.
set_power_activity -input -activity 0.2
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power $::env(MACRO_POWER)
  }
}
report_power -corner slow > $reports/6_final_power.rpt
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner slow -source_type STRAPS
}
