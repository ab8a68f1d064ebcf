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

# PATHS BEFORE
read_spef [file rootname $::env(ECO_START_DB)].spef
report_checks -path_delay max -from [get_pins u_reg_bridge.access_address*/CLK] -to [get_pins u_config.read_data*/D] \
  -digits 1 > $reports/eco_read_path_before.rpt
report_checks -path_delay max -through [get_pins $::env(SCORE_SELECT_PINS)] -digits 1 > $reports/eco_score_path_before.rpt

# METAL-ONLY CHANGE
# Every cell, fillers included, keeps its master and place: only pins of
# spare and existing cells move between nets.
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
begin_layout_edits
source $results/eco_edits.tcl
foreach name $eco_nets {
  odb::dbNet_create $block $name
}
foreach item $eco_disconnect {
  lassign $item name pin
  [[$block findInst $name] findITerm $pin] disconnect
}
foreach item $eco_connect {
  lassign $item name pin net
  set target [$block findNet $net]
  if {$target eq "NULL"} {
    error "ECO net $net of $name/$pin is not in the design"
  }
  [[$block findInst $name] findITerm $pin] connect $target
}

# A net that loses or gains a pin is routed again from scratch, since the
# router keeps a net's old wires and leaves its new pins open. Its
# neighbours keep their wires.
set rerouted 0
foreach net $eco_touched {
  set wire [[$block findNet $net] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "nets routed again: $rerouted, new nets: [llength $eco_nets]"
set held {}
foreach inst [$block getInsts] {
  lappend held $inst [$inst getPlacementStatus]
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
}

set route_args [list -bottom_routing_layer M2 -top_routing_layer $::env(TOP_LAYER)]
set faults [route_layout_edits $route_args]
if {$faults > 0} {
  error "wiring faults after the ECO: $faults"
}

foreach {inst status} $held {
  $inst setPlacementStatus $status
  $inst setDoNotTouch 0
}

save_stage 5_route
extract_for_timing
report_stage 5_route
report_checks -path_delay max -from [get_pins u_reg_bridge.access_address*/CLK] -to [get_pins u_config.read_data*/D] \
  -digits 1 > $reports/eco_read_path_after.rpt
report_checks -path_delay max -through [get_pins $::env(SCORE_SELECT_PINS)] -digits 1 > $reports/eco_score_path_after.rpt
