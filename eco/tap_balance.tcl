# TAP BALANCE
# Revision B keeps revision A's leaves and chain order, and its taps are
# balanced anew on its own detailed routes: revision A's delay buffers come
# out, and the counts and sizes follow from revision B's arrivals.
source $::env(FLOW_DIR)/top/tap_balance.tcl
