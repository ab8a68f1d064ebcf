source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/top/views.tcl
source $::env(ECO_ROUTE_HOOK)

read_views
read_db $::env(ECO_START_DB)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_layers
set block [ord::get_db_block]
set db [ord::get_db]

# READ PATH BEFORE
# The register read path from access_address to read_data is the top's worst
# on first global routes, so it is reported on both sides of the change.
read_spef [file rootname $::env(ECO_START_DB)].spef
report_checks -path_delay max -from [get_pins u_reg_bridge.access_address*/CLK] -to [get_pins u_config.read_data*/D] \
  -digits 1 > $reports/eco_read_path_before.rpt

set released_cells [$block getInsts]

# NETLIST CHANGE
begin_layout_edits
source $results/eco_edits.tcl
foreach name $eco_nets {
  odb::dbNet_create $block $name
}
foreach cell $eco_cells {
  lassign $cell name master x y
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
# Released nets that lose or gain a pin are routed again from scratch, since
# the router keeps the old wires of a net and leaves its new pins open.
set touched [dict create]
foreach item $eco_disconnect {
  lassign $item name pin
  set iterm [[$block findInst $name] findITerm $pin]
  dict set touched [[$iterm getNet] getName] 1
  $iterm disconnect
}
foreach item $eco_connect {
  lassign $item name pin net
  set inst [$block findInst $name]
  set iterm [$inst findITerm $pin]
  set target [$block findNet $net]
  if {$target eq "NULL"} {
    error "ECO net $net of $name/$pin is not in the design"
  }
  $iterm connect $target
  if {$net ni $eco_nets} {
    dict set touched $net 1
  }
}
global_connect
set rerouted 0
foreach net [dict keys $touched] {
  set wire [[$block findNet $net] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "released nets with other pins, their wires taken up: $rerouted"

# RELEASED CELLS
# Every released cell but the fillers is fixed and untouched, so the new cells
# take only filler room and repairs size and buffer only what is new.
set fillers {}
set released {}
foreach inst $released_cells {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    lappend fillers [$inst getName]
  } else {
    lappend released $inst [$inst getPlacementStatus]
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
  }
}
puts "released cells held: [expr {[llength $released] / 2}], fillers: [llength $fillers]"

# PLACE, ROUTE AND REPAIR
set route_args [list -bottom_routing_layer M2 -top_routing_layer $::env(TOP_LAYER)]
set faults [finish_layout_edits $route_args $::env(SETUP_MARGIN) $::env(HOLD_MARGIN)]
if {$faults > 0} {
  error "wiring faults after the ECO: $faults"
}

# RELEASED CELLS BACK
foreach {inst status} $released {
  $inst setPlacementStatus $status
  $inst setDoNotTouch 0
}

save_stage 5_1_eco
extract_for_timing
report_stage 5_1_eco
