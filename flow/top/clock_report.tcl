source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/top/views.tcl

# One corner a session, so that each corner's arrivals are its own.
set stage $::env(CLOCK_STAGE)
set corner $::env(CORNERS)
load_stage $stage 1
if {[file exists $results/$stage.spef]} {
  read_spef $results/$stage.spef
} else {
  estimate_parasitics -placement
}

# CLOCK SINKS
# Each register's clock pin, the lanes' among them, with its arrival,
# slew, the tap above it and whether a clock gate lies between. The lanes'
# own registers come later by their views' clock tree delay, which
# scripts/top_clock_report.py adds.
set block [ord::get_db_block]
set above {}

proc tap_of {net} {
  global above
  set start $net
  set gated 0
  set tap -
  while {$net ne "NULL"} {
    if {[dict exists $above $net]} {
      lassign [dict get $above $net] tap more
      set gated [expr {$gated || $more}]
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    set name [$driver getName]
    if {[string match clock_tap_* $name]} {
      set tap [string range $name 10 end]
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set gated 1
      set net [[$driver findITerm CLK] getNet]
    } else {
      set net [[$driver findITerm A] getNet]
    }
  }
  dict set above $start [list $tap $gated]
  list $tap $gated
}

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
