# The global route stage is kept as a database only; its netlist tells the
# repairs on global routes from those after detailed routing.
read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST_FILE)
