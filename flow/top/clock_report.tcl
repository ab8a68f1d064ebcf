source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/top/views.tcl
source $::env(FLOW_DIR)/top/clock_taps.tcl

# One corner a session, so that each corner's arrivals are its own.
set stage $::env(CLOCK_STAGE)
set corner $::env(CORNERS)
load_stage $stage 1
if {[file exists $results/$stage.spef]} {
  read_spef $results/$stage.spef
} elseif {$stage eq "5_1_grt"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# CLOCK SINKS
# Each register's clock pin, the lanes' among them, with its arrival,
# slew, the tap above it and whether a clock gate lies between. The lanes'
# own registers come later by their views' clock tree delay, which
# scripts/top_clock_report.py adds.
set block [ord::get_db_block]

set out [open $reports/clock_sinks_${stage}_$corner.tsv w]
puts $out "pin\tkind\tclock\ttap\tgated\tlate\tearly\tslew"
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set clocks [get_property $pin clocks]
  if {$clocks eq ""} continue
  set clock [get_name [lindex $clocks 0]]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  set slew [get_property $pin slew_max_rise]
  set iterm [lindex [sta::sta_to_db_pin $pin] 0]
  set kind register
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set kind lane
  } elseif {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    set kind gate
  }
  lassign [tap_of [$iterm getNet]] tap gated
  puts $out [format "%s\t%s\t%s\t%s\t%d\t%.2f\t%.2f\t%.2f" $name $kind $clock $tap $gated $late $early $slew]
}
close $out
puts "clock report: sinks of $stage at $corner in $reports/clock_sinks_${stage}_$corner.tsv"

# TRUNK
# Arrival at each trunk, delay and tap cell, and the global route guides of
# the net that it drives, by layer.
set out [open $reports/clock_trunk_${stage}_$corner.tsv w]
puts $out "cell\tmaster\tinput\toutput\tnet\tfanout\tguides"
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match clock_t* $name] && ![string match clock_balance_* $name]} continue
  set net [[$inst findITerm Y] getNet]
  set lengths {}
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    set box [$guide getBox]
    if {![dict exists $lengths $layer]} {
      dict set lengths $layer 0
    }
    dict set lengths $layer [expr {[dict get $lengths $layer] + max([$box getDX], [$box getDY]) / 1000.0}]
  }
  set guides [lmap layer [lsort [dict keys $lengths]] { format "%s:%.1f" $layer [dict get $lengths $layer] }]
  puts $out [format "%s\t%s\t%.2f\t%.2f\t%s\t%d\t%s" $name [[$inst getMaster] getName] \
    [get_property [get_pins $name/A] arrival_max_rise] [get_property [get_pins $name/Y] arrival_max_rise] \
    [$net getName] [expr {[llength [$net getITerms]] - 1}] [join $guides " "]]
}
close $out
