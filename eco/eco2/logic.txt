# ECO2 on the ECO1 netlist, as gates of spare functions and rewired pins.
#   gate NAME FUNCTION INPUT...      a spare of FUNCTION drives the new net NAME
#   insert NAME FUNCTION PIN INPUT   the spare takes over the net of output PIN,
#                                    which drives the spare's first input instead
#   rewire PIN PIN                   the first input pin joins the second pin's net
# An input is INSTANCE/PIN (the net on that pin) or the NAME of a gate above.

# SPAN OF ALL ONES
# The stage-4 span registers (record bits 56 to 71 of features[4]) hold each
# bit inverted on QN, so a span of all ones reads QN low throughout.
gate span_ones0 NOR4 u_score.features[344]$_DFF_P_/QN u_score.features[345]$_DFF_P_/QN u_score.features[346]$_DFF_P_/QN u_score.features[347]$_DFF_P_/QN
gate span_ones1 NOR4 u_score.features[348]$_DFF_P_/QN u_score.features[349]$_DFF_P_/QN u_score.features[350]$_DFF_P_/QN u_score.features[351]$_DFF_P_/QN
gate span_ones2 NOR4 u_score.features[352]$_DFF_P_/QN u_score.features[353]$_DFF_P_/QN u_score.features[354]$_DFF_P_/QN u_score.features[355]$_DFF_P_/QN
gate span_ones3 NOR4 u_score.features[356]$_DFF_P_/QN u_score.features[357]$_DFF_P_/QN u_score.features[358]$_DFF_P_/QN u_score.features[359]$_DFF_P_/QN
gate span_kept NAND4 span_ones0 span_ones1 span_ones2 span_ones3

# GAP WITHOUT PAIR HITS
# pair_hits is record bits 30 to 39; a count of zero reads QN high throughout.
gate gap_hits0 NAND4 u_score.features[318]$_DFF_P_/QN u_score.features[319]$_DFF_P_/QN u_score.features[320]$_DFF_P_/QN u_score.features[321]$_DFF_P_/QN
gate gap_hits1 NAND4 u_score.features[322]$_DFF_P_/QN u_score.features[323]$_DFF_P_/QN u_score.features[324]$_DFF_P_/QN u_score.features[325]$_DFF_P_/QN
gate gap_hits2 NAND2 u_score.features[326]$_DFF_P_/QN u_score.features[327]$_DFF_P_/QN
gate gap_none NOR3 gap_hits0 gap_hits1 gap_hits2

# CLAMP SELECTS
# Each pipeline's clamp gives every score bit from one zero net: as (pass
# AND sum bit) OR zero ahead of an inverter, or through the zero net's
# inverse into an OR-AND gate. Held high, the zero net gives 0 in all 16 bits.
gate span_missing INV span_kept
insert span_zero OR2 _31455_/Y span_missing
insert gap_zero OR2 _31189_/Y gap_none

# IDENTIFIER
# held_data[0] takes read_data[0] only without access_identifier; read for
# the identifier too, bit 0 of 32'h5046_5801 makes 32'h5046_5803.
rewire eco1_25865/B3 eco1_25865/B2
