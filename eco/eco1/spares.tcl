source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/top/views.tcl
source $::env(ECO_ROUTE_HOOK)

load_stage 5_1_eco 1
set block [ord::get_db_block]
set db [ord::get_db]

# SPARE GROUPS
# Every cell placed so far stays where it is: the spares take filler room
# only, and repairs size and buffer nothing but the nets that they change.
source $results/spare_edits.tcl
set held {}
foreach inst [$block getInsts] {
  if {![string match FILLER* [[$inst getMaster] getName]]} {
    lappend held $inst [$inst getPlacementStatus]
  }
}

begin_layout_edits
foreach name $spare_fillers {
  odb::dbInst_destroy [$block findInst $name]
}
foreach net $spare_nets {
  odb::dbNet_create $block $net
}
foreach cell $spare_cells {
  lassign $cell name master x y orient
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# Nets that gain a pin (clock leaves, scan enables and the scan inputs of the
# flops that the spares go ahead of) are routed again from scratch.
set touched [dict create]
foreach item $spare_disconnect {
  lassign $item name pin
  set iterm [[$block findInst $name] findITerm $pin]
  dict set touched [[$iterm getNet] getName] 1
  $iterm disconnect
}
foreach item $spare_connect {
  lassign $item name pin net
  set target [$block findNet $net]
  if {$target eq "NULL"} {
    error "spare net $net of $name/$pin is not in the design"
  }
  [[$block findInst $name] findITerm $pin] connect $target
  if {$net ni $spare_nets} {
    dict set touched $net 1
  }
}
global_connect
foreach net [dict keys $touched] {
  set wire [[$block findNet $net] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
foreach {inst status} $held {
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
}
foreach cell $spare_cells {
  [$block findInst [lindex $cell 0]] setDoNotTouch 1
}
puts "spare cells: [llength $spare_cells], fillers taken: [llength $spare_fillers], nets routed again: [dict size $touched]"

set route_args [list -bottom_routing_layer M2 -top_routing_layer $::env(TOP_LAYER)]
set faults [finish_layout_edits $route_args $::env(SETUP_MARGIN) $::env(HOLD_MARGIN)]
if {$faults > 0} {
  error "wiring faults after the spare cells: $faults"
}

foreach {inst status} $held {
  $inst setPlacementStatus $status
  $inst setDoNotTouch 0
}
foreach cell $spare_cells {
  [$block findInst [lindex $cell 0]] setDoNotTouch 0
}

save_stage 5_route
extract_for_timing
report_stage 5_route
report_checks -path_delay max -from [get_pins u_reg_bridge.access_address*/CLK] -to [get_pins u_config.read_data*/D] \
  -digits 1 > $reports/eco_read_path_after.rpt
