source $::env(FLOW_DIR)/top/tap_balance.tcl

# PORT REFERENCE
# The routed repair times the ports against the register nearest the mean
# clock arrival on the routed wires, as sign-off does. The register picked
# when the tree had no wires sat 20 ps off the grade's routed mean at SS, and
# the feature output registers missed hold from feat_ready by 10 ps.
extract_for_timing
read_sdc $::env(SDC_FILE)
