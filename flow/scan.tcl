# Scan insertion by database edits: flops are swapped after the floorplan and
# stitched by location after the first global placement.

# SCAN TWINS
# DFFHQNx1 of each threshold becomes SDFHx1 of the same threshold. Both store
# D and drive QN, so the chain inverts at every stage.
proc scan_twin {master} {
  if {![regexp {^DFFHQNx1_ASAP7_75t_(\w+)$} [$master getName] -> vt]} {
    return ""
  }
  [ord::get_db] findMaster SDFHx1_ASAP7_75t_$vt
}

proc is_scan_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

# SWAP
# The masters differ in their pins, so each flop is rebuilt under its own
# name with D, CLK and QN on the same nets. SE goes to the scan enable and SI
# stays open until the chains are stitched.
proc replace_scan_flops {enable_port} {
  set block [ord::get_db_block]
  set enable [$block findNet $enable_port]
  set swapped 0
  set left {}
  set flops {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin $master]
    if {$twin eq ""} {
      if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
        lappend left [$inst getName]
      }
      continue
    }
    lappend flops $inst $twin
  }
  foreach {inst twin} $flops {
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $enable
    incr swapped
  }
  puts "scan: $swapped flops swapped for scan flops"
  if {[llength $left]} {
    error "scan: [llength $left] flops have no scan twin, first [lindex $left 0]"
  }
}

# STITCH
# Flops are ordered in a snake: strips of equal count from west to east, one
# chain each, run from north (the scan pins) to south in bands of a few rows,
# the direction turning at each band. SI takes the previous flop's QN, and a
# buffer takes the last QN to the chain's output port in place of its tie cell.
proc stitch_scan_chains {chains in_port out_port no_end band buffer} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set flops {}
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
      lassign [$inst getLocation] x y
      lappend flops [list $inst $x $y]
    }
  }
  set flops [lsort -integer -index 1 $flops]
  set count [llength $flops]
  set band [expr {round($band * $dbu)}]

  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set strip {}
    foreach flop [lrange $flops $first $last] {
      lassign $flop inst x y
      set row [expr {$y / $band}]
      set key [expr {$row % 2 ? -$x : $x}]
      lappend strip [list $inst $row $key]
    }
    set strip [lsort -integer -index 2 $strip]
    set strip [lsort -integer -decreasing -index 1 $strip]
    set order [lmap item $strip { lindex $item 0 }]

    # No chain ends on a flop that matches no_end: the first such one from
    # the end trades places with the flop before the run of them.
    if {$no_end ne ""} {
      set tail [expr {[llength $order] - 1}]
      while {$tail > 0 && [string match $no_end [[lindex $order $tail] getName]]} {
        incr tail -1
      }
      if {$tail != [llength $order] - 1} {
        set keep [lindex $order $tail]
        set order [lreplace $order $tail $tail]
        lappend order $keep
      }
    }

    set scan_in [$block findNet [format "%s\[%d\]" $in_port $chain]]
    set previous $scan_in
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }

    set port_net [$block findNet [format "%s\[%d\]" $out_port $chain]]
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set tie [$iterm getInst]
        odb::dbInst_destroy $tie
      }
    }
    set driver [odb::dbInst_create $block [[ord::get_db] findMaster $buffer] \
      [format "scan_out_buffer_%d" $chain]]
    [$driver findITerm A] connect $previous
    [$driver findITerm Y] connect $port_net
    lassign [[lindex $order end] getLocation] x y
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    puts "scan: chain $chain has [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
  }
}
