# Settings of the layout tool's own, sourced after the constraints in every
# stage. Sign-off wants a buffer at every switching port, so repairs keep them.
set_opt_config -keep_port_buffers 1
