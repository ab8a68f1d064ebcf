# The layout with its cells' layouts merged; sourced by the final stage.
write_gds -tech $::env(KLAYOUT_TECH) -cells [concat $::env(SC_GDS) $::env(MACRO_GDS)] \
  -allow_empty $::env(GDS_ALLOW_EMPTY) $results/6_final.gds
