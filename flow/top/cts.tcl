source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/top/views.tcl
source $::env(FLOW_DIR)/top/scan.tcl

load_stage 3_place
source $::env(FLOW_DIR)/top/geometry.tcl

# CLOCK WIRES
# The platform's clock wire estimate is far above M5's resistance, which the
# tree is routed on.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# TRUNK
# clk enters from the south in the middle channel, and a buffer at the pin
# takes it up the channel. The trunk runs along the middle of the spine: a
# root at the middle of the die, a branch buffer halfway between the two
# columns of each half, and a tap at the middle of each column, so that every
# tap is reached over the same length of wire. The root and branch buffers
# drive wires of about a quarter of the die's width, hence the strong cells.
set trunk_y [expr {($spine_low + $spine_high) / 2}]
set column_x {}
for {set column 0} {$column < 4} {incr column} {
  lassign [column_span $column] west east
  lappend column_x [expr {($west + $east) / 2}]
}

proc trunk_buffer {name cell x y input} {
  global block dbu row_height site_width
  set master [[ord::get_db] findMaster $cell]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  set x [expr {round(round(($x - [$master getWidth] / 2.0 / $dbu) / $site_width) * $site_width * $dbu)}]
  set y [expr {round(round($y / $row_height) * $row_height * $dbu)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $net
}

set clock_net [$block findNet clk]
set sinks [$clock_net getITerms]
set root_cell $::env(TOP_TRUNK_ROOT_BUFFER)
set trunk_cell $::env(TOP_TRUNK_BUFFER)

set port [$block findBTerm clk]
lassign [$port getFirstPinLocation] found port_x port_y
set port_net [trunk_buffer clock_trunk_port $trunk_cell [expr {double($port_x) / $dbu}] \
  [expr {$core_margin + $row_height}] $clock_net]
set root_net [trunk_buffer clock_trunk_root $root_cell [expr {$die_width / 2}] $trunk_y $port_net]
set trunk_nets [list $port_net $root_net]
set tap_nets {}
foreach side {west east} pair {{0 1} {2 3}} {
  lassign $pair first second
  set branch_x [expr {([lindex $column_x $first] + [lindex $column_x $second]) / 2}]
  set branch_net [trunk_buffer clock_trunk_$side $trunk_cell $branch_x $trunk_y $root_net]
  lappend trunk_nets $branch_net
  foreach column $pair {
    lappend tap_nets [trunk_buffer clock_tap_$column $trunk_cell [lindex $column_x $column] $trunk_y $branch_net]
  }
}

# Twice the spacing keeps the neighbours' coupling off the long trunk wires,
# which made the east half late in the crowded end of the spine. The router
# laid every segment of a rule with twice the width at the default rule, so
# the rule widens nothing.
create_ndr -name clock_trunk -spacing {M2:M7 *2}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# The global router laid the east half of the trunk on M4 with detours,
# 55 ps late on its estimate, where detailed routing took M6 on both halves
# and came out 13 ps late. The trunk keeps to M6 and M7 in both routers,
# so that the taps are balanced on global routes that the detailed routes
# follow.
keep_routing_layers $::env(TOP_TRUNK_LAYERS) [lmap net $trunk_nets { $net getName }]

# SINKS
# Lanes 2c and 2c+1 hang on the tap of column c; registers and clock gates
# on the tap nearest to them.
proc nearest_column {x} {
  global column_x
  set best 0
  foreach column {1 2 3} {
    if {abs($x - [lindex $column_x $column]) < abs($x - [lindex $column_x $best])} {
      set best $column
    }
  }
  return $best
}

set lane_column {}
foreach lane $::env(TOP_LANES) index [lsearch -all $::env(TOP_LANES) *] {
  dict set lane_column $lane [expr {$index / 2}]
}

set counts {0 0 0 0}
foreach iterm $sinks {
  set inst [$iterm getInst]
  set name [$inst getName]
  if {[dict exists $lane_column $name]} {
    set column [dict get $lane_column $name]
  } else {
    lassign [$inst getLocation] x y
    set column [nearest_column [expr {double($x) / $dbu}]]
  }
  $iterm disconnect
  $iterm connect [lindex $tap_nets $column]
  lset counts $column [expr {[lindex $counts $column] + 1}]
}
puts "cts: taps of columns 0 to 3 drive $counts sinks"

detailed_placement
foreach inst [$block getInsts] {
  if {[string match clock_t* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    set_dont_touch [$inst getName]
  }
}

# CLOCK GATES
# Placement left some gates far from their registers: a score table gate
# drove 58 um of leaf wire at its single drive and came 30 ps late once
# routed. Each gate moves to the middle of its registers, where its tree's
# root will stand, and the tap's tree reaches it there.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] eq $inst} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {$xs eq ""} continue
  set x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}]
  set y [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
  $inst setLocation $x $y
}
detailed_placement

# TREES
# The trees below the clock gates come first. The trees below the taps then
# count the time behind each gate, and the insertion delay that the lanes'
# timing views give for their clock pins, so that gated and free registers
# of the top are clocked with the lanes' own registers.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
clock_tree_synthesis -root_buf $::env(CTS_BUFFER) -buf_list $::env(CTS_BUFFER) \
  -clk_nets $gated_nets {*}$::env(CTS_TOOL_ARGS)

set tree_nets [lmap net $tap_nets { $net getName }]
lappend tree_nets reg_clk
clock_tree_synthesis -root_buf $::env(CTS_BUFFER) -buf_list $::env(CTS_BUFFER) \
  -clk_nets $tree_nets {*}$::env(CTS_TOOL_ARGS)

# TREE LAYERS
# The trees were built on M5's resistance, but their leaf nets went 57% to
# M2 and M3 once routed (30 ohm/um on average), so the widely spread gated
# registers of the score table came 30 ps late. The tree's nets keep to the
# clock layers, whose resistance is within M5's or below.
set tree_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![string match clock_t* [$net getName]] && [$net getName] ni {clk reg_clk}} {
    lappend tree_nets [$net getName]
  }
}
keep_routing_layers $::env(CLOCK_LAYERS) $tree_nets

# SCAN CHAINS
stitch_top_chains $::env(TOP_LANES) $::env(TOP_LANE_SCAN_PINS) $::env(TOP_LANE_CHAIN_FLOPS) \
  $::env(TOP_CLK_CHAINS) $::env(TOP_REG_CLK_CHAINS) $::env(SCAN_IN) $::env(SCAN_OUT) $::env(SCAN_NO_END) \
  BUFx2_ASAP7_75t_R
detailed_placement

# TIMING AFTER THE TREE
# Port budgets follow the tree's mean arrival, so the constraints are read
# again with the tree marked as built. Hold waits for the global routes:
# with the trees' estimate here the west columns look late and the hit
# inputs took over 1,000 hold buffers that the routed layout did not need.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
write_db $results/4_1_tree.odb
estimate_parasitics -placement
report_stage 4_1_tree
repair_design
repair_timing -setup -setup_margin $::env(PLACED_SETUP_MARGIN)
detailed_placement
check_placement -verbose

save_stage 4_cts
estimate_parasitics -placement
report_clock_skew > $reports/4_cts_skew.rpt
report_stage 4_cts
