# Settings of the layout tool's own, sourced after the constraints in every
# stage. Sign-off wants a buffer at every switching port, so repairs keep them.
set_opt_config -keep_port_buffers 1

# An ECO on a frozen netlist keeps its logic: no pin swaps, rebuilt cones,
# dropped inverters, copied clock gates or copied registers.
if {[info exists ::env(ECO_KEEP_LOGIC)] && $::env(ECO_KEEP_LOGIC)} {
  set_opt_config -keep_logic 1 -copy_registers off
}

# COMMANDS
# Steps that the stage scripts call by these names, on the layout tool's own
# commands and options: a net's routing layers for both routers, and an
# extraction that timing takes up at once.
proc keep_routing_layers {layers nets} {
  set_net_routing -layers $layers $nets
}

proc extract_for_timing {} {
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
}
