# TOP CHAINS
# The top's flops form chains of their own clock: chains 32 and 33 take the
# clk flops, chain 34 the reg_clk flops, so no chain changes clock. Within a
# clock the flops are cut into strips from west to east, one chain each, and
# each strip runs in bands of a few rows whose direction turns at each band.
# The scan flops come from replace_scan_flops in the common scan script.
proc flop_clock {inst clock_nets} {
  set net [[$inst findITerm CLK] getNet]
  dict for {clock net_of_clock} $clock_nets {
    if {$net eq $net_of_clock} {
      return $clock
    }
  }
  return clk
}

proc stitch_top_chains {chains_of_clock in_port out_port no_end band buffer} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set band [expr {round($band * $dbu)}]
  set clock_nets {}
  foreach clock [dict keys $chains_of_clock] {
    dict set clock_nets $clock [$block findNet $clock]
  }

  set flops {}
  foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    lassign [$inst getLocation] x y
    dict lappend flops [flop_clock $inst $clock_nets] [list $inst $x $y]
  }

  dict for {clock chains} $chains_of_clock {
    set members [lsort -integer -index 1 [dict get $flops $clock]]
    set count [llength $members]
    set total [llength $chains]
    foreach chain $chains part [lsearch -all $chains *] {
      set first [expr {$part * $count / $total}]
      set last [expr {($part + 1) * $count / $total - 1}]
      set strip {}
      foreach member [lrange $members $first $last] {
        lassign $member inst x y
        set row [expr {$y / $band}]
        lappend strip [list $inst $row [expr {$row % 2 ? -$x : $x}]]
      }
      set strip [lsort -integer -index 2 $strip]
      set strip [lsort -integer -index 1 $strip]
      set order [lmap item $strip { lindex $item 0 }]

      # A synchronizer's first stage must not end a chain: the last flop
      # that is no such stage moves to the end.
      set tail [expr {[llength $order] - 1}]
      while {$tail > 0 && [string match $no_end [[lindex $order $tail] getName]]} {
        incr tail -1
      }
      if {$tail != [llength $order] - 1} {
        set keep [lindex $order $tail]
        set order [lreplace $order $tail $tail]
        lappend order $keep
      }

      set previous [$block findNet [format "%s\[%d\]" $in_port $chain]]
      foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
      }

      # The chain's output port loses its tie cell and gets a buffer.
      set port_net [$block findNet [format "%s\[%d\]" $out_port $chain]]
      foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
          odb::dbInst_destroy [$iterm getInst]
        }
      }
      set driver [odb::dbInst_create $block [[ord::get_db] findMaster $buffer] \
        [format "scan_out_buffer_%d" $chain]]
      [$driver findITerm A] connect $previous
      [$driver findITerm Y] connect $port_net
      lassign [[lindex $order end] getLocation] x y
      $driver setLocation $x $y
      $driver setPlacementStatus PLACED
      puts "scan: chain $chain ($clock) has [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
    }
  }
}
