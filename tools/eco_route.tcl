# The layout tool's own commands for a functional ECO on a routed database,
# under the names that the ECO stage calls.

# Opens the edit session before the netlist changes.
proc begin_layout_edits {} {
  follow_edits
}

# Places the new and changed cells in room that fillers leave, routes the
# nets that changed, then repairs timing on extracted wires and routes
# again what the repairs changed.
proc finish_layout_edits {route_args setup_margin hold_margin} {
  set extract_args [list -ext_model_file $::env(RCX_RULES)]
  set result [follow_edits -detailed -route_args $route_args -extract_args $extract_args]
  puts "ECO edits: $result"
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args $extract_args -route_args $route_args -skip_design
  return [check_wiring]
}

# Routes the nets that changed and extracts, with no cell placed, sized or
# added: the metal-only change.
proc route_layout_edits {route_args} {
  set extract_args [list -ext_model_file $::env(RCX_RULES)]
  set result [follow_edits -detailed -route_args $route_args -extract_args $extract_args]
  puts "ECO edits: $result"
  return [check_wiring]
}
