# Synthesis of one level at the slow corner, from the variables that make exports

set design $::env(DESIGN)
set out $::env(SYNTH_NETLIST)
set_thread_count $::env(THREADS)

# LIBRARIES
# Standard cells first, since the first library sets the units, then the macros.
foreach lib [concat $::env(SYNTH_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
set_dont_use $::env(DONT_USE_CELLS)
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# REGISTERS
# Every register of the source keeps its own flop and polarity, so that the
# sign-off check of the RTL can pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy -none

# SOURCES
read_rtl -top $design {*}$::env(RTL_FILES)
link_design $design
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# BUILD
file mkdir $::env(SYNTH_STAGES)
synthesize -stages $::env(SYNTH_STAGES)

# RESULTS
write_netlist $out
report_cell_usage > $::env(SYNTH_REPORTS)/synth_cells.rpt
report_design_area > $::env(SYNTH_REPORTS)/synth_area.rpt
report_checks -path_count 5 > $::env(SYNTH_REPORTS)/synth_timing.rpt
report_wns > $::env(SYNTH_REPORTS)/synth_wns.rpt
