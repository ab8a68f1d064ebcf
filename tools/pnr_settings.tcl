# Settings of the layout tool's own, sourced after the constraints in every
# stage. Sign-off wants a buffer at every switching port, so repairs keep them.
set_opt_config -keep_port_buffers 1

# An ECO on a frozen netlist keeps its logic: no pin swaps, rebuilt cones,
# dropped inverters, copied clock gates or copied registers.
if {[info exists ::env(ECO_KEEP_LOGIC)] && $::env(ECO_KEEP_LOGIC)} {
  set_opt_config -keep_logic 1 -copy_registers off
}
