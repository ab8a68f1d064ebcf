# Spine groups from west to east, in data-flow order. The score table is
# written through the configuration but read by the score unit every cycle
# (the segment search compares against all 31 breakpoints), so it stands at
# the east end with the score unit. A group's first matching pattern wins,
# so the table is named before the rest of the configuration. The score
# group holds over half of the top's cells: at 75% of a region that began at
# column 2's east edge it overflowed global routing there, so columns 2 and 3
# share the room west of that edge, where they filled 21 and 34%.
set middle [expr {$die_width / 2}]
lassign [column_span 0] column0_west column0_east
lassign [column_span 2] column2_west column2_east

spine_region score [expr {$column2_east - 38}] $die_width {u_score.* u_out_stage.* u_config.score_table*}
spine_region dispatch_input 0 30 {u_dispatch.*}
spine_region column0 30 $column0_east {u_dispatch_column0.* u_collect_column0.*}
spine_region column1 $column0_east [expr {$middle - 37}] {u_dispatch_column1.* u_collect_column1.*}
spine_region bridge [expr {$middle - 37}] [expr {$middle + 38}] {u_reg_bridge.* u_reset.* u_config.*}
spine_region column2 [expr {$middle + 38}] [expr {$column2_east - 66}] {u_dispatch_column2.* u_collect_column2.*}
spine_region column3 [expr {$column2_east - 66}] [expr {$column2_east - 38}] {u_dispatch_column3.* u_collect_column3.*}
