source $::env(FLOW_DIR)/common.tcl

load_stage 3_place
set block [ord::get_db_block]

# CLOCK WIRES
# The platform's clock wire estimate is far above M5's resistance, which the
# tree is routed on.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the flops. Their clock pins leave the net for the build and
# are hung on the register tree afterwards.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    lappend srams $iterm [$iterm getNet]
    $iterm disconnect
  }
}

# TREE
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFER) \
  {*}$::env(CTS_TOOL_ARGS)

# Each SRAM is clocked beside the nearest leaf buffer of its own clock,
# reached through buffers alone, so never behind a clock gate.
proc buffered_from {net root} {
  while {$net ne $root} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}

proc nearest_leaf_net {iterm clock_net} {
  lassign [$iterm getAvgXY] found x y
  set best ""
  set distance 1e30
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![string match BUF* [$master getName]]} continue
    set output [$inst findITerm Y]
    set net [$output getNet]
    set sinks 0
    foreach load [$net getITerms] {
      if {[$load getMTerm] ne "NULL" && [[$load getMTerm] getName] eq "CLK"
          && [string match SDFH* [[[$load getInst] getMaster] getName]]} {
        incr sinks
      }
    }
    if {!$sinks || ![buffered_from $net $clock_net]} continue
    lassign [$inst getLocation] bx by
    set d [expr {abs($bx - $x) + abs($by - $y)}]
    if {$d < $distance} {
      set distance $d
      set best $net
    }
  }
  if {$best eq ""} {
    return $clock_net
  }
  return $best
}

# The SRAM's clock pin would slow the leaf's edge at its flops, so the SRAM
# gets a twin of the leaf buffer of its own, on the same input net and next
# to the SRAM's clock pin.
set count 0
foreach {iterm net} $srams {
  set leaf [nearest_leaf_net $iterm $net]
  set driver ""
  foreach load [$leaf getITerms] {
    if {[$load isOutputSignal]} {
      set driver [$load getInst]
    }
  }
  set twin [odb::dbInst_create $block [$driver getMaster] sram_clock_buffer_$count]
  set twin_net [odb::dbNet_create $block sram_clock_$count]
  [$twin findITerm A] connect [[$driver findITerm A] getNet]
  [$twin findITerm Y] connect $twin_net
  $iterm connect $twin_net
  lassign [$iterm getAvgXY] found x y
  $twin setLocation $x $y
  $twin setPlacementStatus PLACED
  puts "cts: [[$iterm getInst] getName] clocked beside [$driver getName]"
  incr count
}

# TIMING AFTER THE TREE
# Port budgets follow the tree's mean arrival, so the constraints are read
# again with the tree marked as built.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose

save_stage 4_cts
estimate_parasitics -placement
report_clock_skew > $reports/4_cts_skew.rpt
report_stage 4_cts
