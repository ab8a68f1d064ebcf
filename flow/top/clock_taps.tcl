# CLOCK TAPS
# The trunk tap above a clock net, and whether a clock gate lies between,
# found by walking up through the tree's buffers and the gates.
set clock_tap_cache {}

proc tap_of {net} {
  global clock_tap_cache
  set start $net
  set gated 0
  set tap -
  while {$net ne "NULL"} {
    if {[dict exists $clock_tap_cache $net]} {
      lassign [dict get $clock_tap_cache $net] tap more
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
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set gated 1
      set net [[$driver findITerm CLK] getNet]
    } else {
      set net [[$driver findITerm A] getNet]
    }
  }
  dict set clock_tap_cache $start [list $tap $gated]
  list $tap $gated
}

# Mean late arrival at the top's own registers under each tap, in ps.
proc tap_arrivals {} {
  global clock_tap_cache
  set clock_tap_cache {}
  set sums {}
  set counts {}
  foreach pin [all_registers -clock_pins] {
    set iterm [lindex [sta::sta_to_db_pin $pin] 0]
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} continue
    set tap [lindex [tap_of [$iterm getNet]] 0]
    if {$tap eq "-"} continue
    dict incr counts $tap
    if {![dict exists $sums $tap]} {
      dict set sums $tap 0
    }
    dict set sums $tap [expr {[dict get $sums $tap] + [get_property $pin arrival_max_rise]}]
  }
  set means {}
  foreach tap [lsort [dict keys $sums]] {
    dict set means $tap [expr {[dict get $sums $tap] / [dict get $counts $tap]}]
  }
  return $means
}
