# TOP CHAINS
# The top's flops are stitched behind the clock tree, so that a chain runs
# through the flops of one clock leaf before it moves to the next one and
# few hops cross between leaves. The top's clk flops are shared out over the
# 34 clk chains: each lane chain continues from the lane's scan_out pin
# through a segment of the flops nearest that pin to its scan_out port, and
# chains 32 and 33 take the rest. Chain 34 holds the reg_clk flops. No flop
# ever stands ahead of a lane's scan_in, which equivalence compares.

# CLOCK OF A FLOP
# Behind the tree each flop hangs on a leaf net, so its clock is traced
# through the tree's buffers and the clock gates to the clock port.
proc clock_port_of {net} {
  global clock_port_cache
  set start $net
  set seen 0
  while {![info exists clock_port_cache($net)]} {
    if {[incr seen] > 64} {
      error "scan: no clock port behind net [$start getName]"
    }
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      set clock_port_cache($net) [[lindex $bterms 0] getName]
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "scan: net [$net getName] on the clock of a flop has no driver"
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      error "scan: [$driver getName] ($master) drives a clock net of a flop"
    }
  }
  set clock_port_cache($start) $clock_port_cache($net)
}

# NETS AND CELLS
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  list $x $y
}

proc bterm_xy {bterm} {
  lassign [$bterm getFirstPinLocation] found x y
  list $x $y
}

# Buffers and tie cells that drive nothing after the old stitch is taken
# apart go, with whatever drove only them.
proc remove_dead_drivers {} {
  set block [ord::get_db_block]
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|HB|TIE)} $master]} continue
      set dead 1
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
          set dead 0
        }
      }
      if {$dead} {
        set nets {}
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            lappend nets [$iterm getNet]
          }
        }
        odb::dbInst_destroy $inst
        foreach net $nets {
          if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
            odb::dbNet_destroy $net
          }
        }
        incr removed
        set changed 1
      }
    }
  }
  return $removed
}

# ORDER
# Leaves are taken nearest first from the chain's start, and each leaf's
# flops nearest first from where the chain stands, so that a hop between
# leaves is the exception.
proc chain_order {members start leaf_of} {
  set leaves {}
  foreach member $members {
    lassign $member inst x y
    dict lappend leaves [dict get $leaf_of $inst] $member
  }
  lassign $start px py
  set order {}
  while {[dict size $leaves]} {
    set best ""
    set distance 1e30
    dict for {leaf flops} $leaves {
      foreach flop $flops {
        set d [expr {abs([lindex $flop 1] - $px) + abs([lindex $flop 2] - $py)}]
        if {$d < $distance} {
          set distance $d
          set best $leaf
        }
      }
    }
    set flops [dict get $leaves $best]
    dict unset leaves $best
    while {[llength $flops]} {
      set pick 0
      set distance 1e30
      foreach flop $flops index [lsearch -all $flops *] {
        set d [expr {abs([lindex $flop 1] - $px) + abs([lindex $flop 2] - $py)}]
        if {$d < $distance} {
          set distance $d
          set pick $index
        }
      }
      lassign [lindex $flops $pick] inst px py
      lappend order $inst
      set flops [lreplace $flops $pick $pick]
    }
  }
  return $order
}

# A synchronizer's first stage must not end a chain or a lane's segment: the
# last flop that is no such stage moves to the end.
proc keep_off_end {order no_end} {
  set tail [expr {[llength $order] - 1}]
  while {$tail > 0 && [string match $no_end [[lindex $order $tail] getName]]} {
    incr tail -1
  }
  if {$tail != [llength $order] - 1} {
    set keep [lindex $order $tail]
    set order [lreplace $order $tail $tail]
    lappend order $keep
  }
  return $order
}

# STITCH
# lanes: the lane instances, chains_per_lane scan pins each, whose chains
# keep lane_flops flops inside the lane. clk_chains and reg_clk_chains are
# the top's own chains of each clock.
proc stitch_top_chains {lanes chains_per_lane lane_flops clk_chains reg_clk_chains \
                          in_port out_port no_end buffer} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster $buffer]

  # flops by clock and leaf
  set members [dict create clk {} reg_clk {}]
  set leaf_of {}
  foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    set leaf [[$inst findITerm CLK] getNet]
    set clock [clock_port_of $leaf]
    if {![dict exists $members $clock]} {
      error "scan: [$inst getName] is clocked by $clock, which has no chains"
    }
    lassign [$inst getLocation] x y
    dict lappend members $clock [list $inst $x $y]
    dict set leaf_of $inst [$leaf getName]
    [$inst findITerm SI] disconnect
  }
  dict for {clock flops} $members {
    if {![llength $flops]} {
      error "scan: clock $clock has no flops"
    }
  }

  # The lane chains' scan_out pins and the ports that they reach.
  set lane_pins {}
  foreach lane $lanes {
    set inst [$block findInst $lane]
    for {set pin 0} {$pin < $chains_per_lane} {incr pin} {
      set iterm [$inst findITerm [format "%s\[%d\]" $out_port $pin]]
      set net [$iterm getNet]
      set reached $net
      while {![llength [$reached getBTerms]]} {
        set next ""
        foreach load [$reached getITerms] {
          if {![$load isInputSignal]} continue
          set cell [$load getInst]
          if {![regexp {^(BUF|HB)} [[$cell getMaster] getName]]} continue
          set next [[$cell findITerm Y] getNet]
        }
        if {$next eq ""} {
          error "scan: $lane pin [[$iterm getMTerm] getName] reaches no port through buffers"
        }
        set reached $next
      }
      regexp {\[(\d+)\]} [[lindex [$reached getBTerms] 0] getName] -> chain
      lappend lane_pins [list $chain $iterm]
    }
  }

  # Chain lengths: every clk chain as near the mean as the lanes allow.
  set clk_flops [llength [dict get $members clk]]
  set chain_count [expr {[llength $lane_pins] + [llength $clk_chains]}]
  set total [expr {$clk_flops + [llength $lane_pins] * $lane_flops}]
  set target [expr {($total + $chain_count - 1) / $chain_count}]
  set segment [expr {max(0, $target - $lane_flops)}]
  if {$segment * [llength $lane_pins] > $clk_flops} {
    set segment [expr {$clk_flops / [llength $lane_pins]}]
  }

  # Segments: the nearest flops to each lane pin, closest pairs first.
  set pairs {}
  foreach flop [dict get $members clk] {
    lassign $flop inst x y
    foreach entry $lane_pins {
      lassign $entry chain iterm
      lassign [iterm_xy $iterm] px py
      lappend pairs [list [expr {abs($x - $px) + abs($y - $py)}] $chain $flop]
    }
  }
  set taken {}
  set segments {}
  set room {}
  foreach entry $lane_pins {
    dict set room [lindex $entry 0] $segment
    dict set segments [lindex $entry 0] {}
  }
  foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair d chain flop
    set inst [lindex $flop 0]
    if {[dict exists $taken $inst] || [dict get $room $chain] == 0} continue
    dict set taken $inst 1
    dict incr room $chain -1
    dict lappend segments $chain $flop
  }
  unset pairs

  # The rest of the clk flops, cut in two at the middle of their x order.
  set rest [lsort -integer -index 1 [lmap flop [dict get $members clk] {
    if {[dict exists $taken [lindex $flop 0]]} continue
    set flop
  }]]
  set parts [llength $clk_chains]
  foreach chain $clk_chains part [lsearch -all $clk_chains *] {
    set first [expr {$part * [llength $rest] / $parts}]
    set last [expr {($part + 1) * [llength $rest] / $parts - 1}]
    dict set segments $chain [lrange $rest $first $last]
  }
  set reg_parts [llength $reg_clk_chains]
  set reg_flops [lsort -integer -index 1 [dict get $members reg_clk]]
  foreach chain $reg_clk_chains part [lsearch -all $reg_clk_chains *] {
    set first [expr {$part * [llength $reg_flops] / $reg_parts}]
    set last [expr {($part + 1) * [llength $reg_flops] / $reg_parts - 1}]
    dict set segments $chain [lrange $reg_flops $first $last]
  }

  # The chains' heads: a lane's scan_out pin, or a buffer at the scan_in port.
  set heads {}
  foreach entry $lane_pins {
    lassign $entry chain iterm
    dict set heads $chain [list [$iterm getNet] [iterm_xy $iterm]]
  }
  foreach chain [concat $clk_chains $reg_clk_chains] {
    set port [$block findBTerm [format "%s\[%d\]" $in_port $chain]]
    set port_net [$port getNet]
    foreach load [$port_net getITerms] {
      $load disconnect
    }
    set input [odb::dbInst_create $block $buffer_master [format "scan_in_buffer_%d" $chain]]
    set head [odb::dbNet_create $block [format "scan_in_head_%d" $chain]]
    [$input findITerm A] connect $port_net
    [$input findITerm Y] connect $head
    lassign [bterm_xy $port] x y
    $input setLocation $x $y
    $input setPlacementStatus PLACED
    dict set heads $chain [list $head [list $x $y]]
  }

  # Each port's own driver takes the chain's last flop; the lane's old path
  # to the port and the tie cells of the top's chains are removed after.
  set tails {}
  foreach chain [dict keys $segments] {
    set port [$block findBTerm [format "%s\[%d\]" $out_port $chain]]
    set port_net [$port getNet]
    set driver [net_driver $port_net]
    if {$driver ne "" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      set output [$driver getInst]
      [$output findITerm A] disconnect
    } else {
      if {$driver ne ""} {
        $driver disconnect
      }
      set output [odb::dbInst_create $block $buffer_master [format "scan_out_buffer_%d" $chain]]
      [$output findITerm Y] connect $port_net
      lassign [bterm_xy $port] x y
      $output setLocation $x $y
      $output setPlacementStatus PLACED
    }
    dict set tails $chain $output
  }
  foreach entry $lane_pins {
    lassign $entry chain iterm
    set net [$iterm getNet]
    foreach load [$net getITerms] {
      if {$load ne $iterm} {
        $load disconnect
      }
    }
  }

  foreach chain [lsort -integer [dict keys $segments]] {
    lassign [dict get $heads $chain] previous start
    set order [chain_order [dict get $segments $chain] $start $leaf_of]
    set order [keep_off_end $order $no_end]
    set hops 0
    set leaf ""
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$leaf ne "" && [dict get $leaf_of $inst] ne $leaf} {
        incr hops
      }
      set leaf [dict get $leaf_of $inst]
    }
    # A buffer beside the last flop takes the wire to the port off its
    # functional net.
    set output [dict get $tails $chain]
    if {[llength $order]} {
      set tail [odb::dbInst_create $block $buffer_master [format "scan_tail_buffer_%d" $chain]]
      set tail_net [odb::dbNet_create $block [format "scan_tail_%d" $chain]]
      [$tail findITerm A] connect $previous
      [$tail findITerm Y] connect $tail_net
      $tail setLocation {*}[[lindex $order end] getLocation]
      $tail setPlacementStatus PLACED
      set previous $tail_net
    }
    [$output findITerm A] connect $previous
    set ends [expr {[llength $order] ? "from [[lindex $order 0] getName] to [[lindex $order end] getName]" : "lane pin to port"}]
    puts "scan: chain $chain takes [llength $order] top flops, $hops hops between clock leaves, $ends"
  }
  puts "scan: clk chains of $target flops at most, lane segments of $segment top flops"
  puts "scan: [remove_dead_drivers] buffers and tie cells of the placement's scan paths removed"
}
