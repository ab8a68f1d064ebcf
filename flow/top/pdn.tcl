# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP ROWS AND MESH
# The rows get the lane's lower grid (rails on M1 and M2, straps on M5); M8
# and M9 form the block's mesh, and its M9 straps are the supply pins.
set mesh_width $::env(TOP_MESH_WIDTH)
set m8_pitch $::env(TOP_M8_PITCH)
set m9_pitch $::env(TOP_M9_PITCH)

define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 \
  -pitch $::env(TOP_M5_STRAP_PITCH) -offset 0.3
add_pdn_stripe -grid top -layer M8 -width $mesh_width \
  -spacing [expr {$m8_pitch / 2 - $mesh_width}] -pitch $m8_pitch -offset $::env(TOP_M8_OFFSET)
add_pdn_stripe -grid top -layer M9 -width $mesh_width \
  -spacing [expr {$m9_pitch / 2 - $mesh_width}] -pitch $m9_pitch -offset [expr {$m9_pitch / 4}]

# Default via arrays break the cut spacing above M5, so the stacks and the
# M8-M9 vias get wider cut pitches. The stacks are held to a few rows of
# cuts, so that their M6 and M7 pads leave the top's signal tracks free.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch $::env(TOP_STACK_CUT_PITCH) -max_rows $::env(TOP_STACK_ROWS)
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $::env(TOP_M8_M9_CUT_PITCH)

# LANES
# Stacks from the mesh down to each lane's M5 supply pins.
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells pfx_lane -halo $lane_halo
add_pdn_connect -grid lanes -layers {M5 M8} -cut_pitch $::env(TOP_STACK_CUT_PITCH) -max_rows $::env(TOP_STACK_ROWS)

pdngen
