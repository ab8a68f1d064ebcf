name,figure,value
pfx_lane,bench_cycles,18578
pfx_lane,bench_merged_per_kcycle,7929
pfx_lane,bench_mixed_merged_per_kcycle,7562
pfx_lane,cell_area_um2,3908.77
pfx_lane,core_area_um2,9342.78
pfx_lane,die_area_um2,9562
pfx_lane,excepted_endpoints,0
pfx_lane,exceptions,1
pfx_lane,hold_slack_ns,0.01025
pfx_lane,period_ns,1.176
pfx_lane,power_mw,14.4164
pfx_lane,setup_slack_ns,0.04836
pfx_lane,synth_cells,21085
pfx_lane,timed_endpoints,24660
pfx_lane,wire_length_um,151874
pfx_lane_1ghz,bench_cycles,18941
pfx_lane_1ghz,bench_merged_per_kcycle,7929
pfx_lane_1ghz,bench_mixed_merged_per_kcycle,7781
pfx_lane_1ghz,cell_area_um2,3936.26
pfx_lane_1ghz,core_area_um2,9342.78
pfx_lane_1ghz,die_area_um2,9562
pfx_lane_1ghz,excepted_endpoints,0
pfx_lane_1ghz,exceptions,1
pfx_lane_1ghz,hold_slack_ns,0.009972
pfx_lane_1ghz,period_ns,1
pfx_lane_1ghz,power_mw,17.1657
pfx_lane_1ghz,setup_slack_ns,0.032267
pfx_lane_1ghz,synth_cells,21349
pfx_lane_1ghz,timed_endpoints,24660
pfx_lane_1ghz,wire_length_um,155925
pfx_lane_revb,bench_cycles,18578
pfx_lane_revb,bench_merged_per_kcycle,7929
pfx_lane_revb,bench_mixed_merged_per_kcycle,7562
pfx_lane_revb,cell_area_um2,3940.51
pfx_lane_revb,core_area_um2,8886.17
pfx_lane_revb,die_area_um2,9101.61
pfx_lane_revb,excepted_endpoints,0
pfx_lane_revb,exceptions,1
pfx_lane_revb,hold_slack_ns,0.009943
pfx_lane_revb,period_ns,1.176
pfx_lane_revb,power_mw,14.441
pfx_lane_revb,setup_slack_ns,0.047302
pfx_lane_revb,synth_cells,21085
pfx_lane_revb,timed_endpoints,24660
pfx_lane_revb,wire_length_um,149986
pfx_top,bench_cycles,18578
pfx_top,bench_merged_per_kcycle,7929
pfx_top,bench_mixed_merged_per_kcycle,7562
pfx_top,cell_area_um2,5652.29
pfx_top,core_area_um2,97445.7
pfx_top,die_area_um2,98238.6
pfx_top,excepted_endpoints,17387
pfx_top,exceptions,17
pfx_top,hold_slack_ns,0.009202
pfx_top,max_delays_ns,11.176
pfx_top,period_ns,1.176
pfx_top,power_mw,125.561
pfx_top,setup_slack_ns,0.067798
pfx_top,synth_cells,22675
pfx_top,timed_endpoints,42589
pfx_top,wire_length_um,672279
pfx_top_1ghz,bench_cycles,18941
pfx_top_1ghz,bench_merged_per_kcycle,7929
pfx_top_1ghz,bench_mixed_merged_per_kcycle,7781
pfx_top_1ghz,cell_area_um2,5787.22
pfx_top_1ghz,core_area_um2,97445.7
pfx_top_1ghz,die_area_um2,98238.6
pfx_top_1ghz,excepted_endpoints,17387
pfx_top_1ghz,exceptions,17
pfx_top_1ghz,hold_slack_ns,0.00903
pfx_top_1ghz,max_delays_ns,11
pfx_top_1ghz,period_ns,1
pfx_top_1ghz,power_mw,150.011
pfx_top_1ghz,setup_slack_ns,0.039548
pfx_top_1ghz,synth_cells,23442
pfx_top_1ghz,timed_endpoints,42589
pfx_top_1ghz,wire_length_um,730017
pfx_top_eco1,bench_cycles,18578
pfx_top_eco1,bench_merged_per_kcycle,7929
pfx_top_eco1,bench_mixed_merged_per_kcycle,7562
pfx_top_eco1,cell_area_um2,5762.23
pfx_top_eco1,core_area_um2,97445.7
pfx_top_eco1,die_area_um2,98238.6
pfx_top_eco1,excepted_endpoints,17517
pfx_top_eco1,exceptions,17
pfx_top_eco1,hold_slack_ns,0.009255
pfx_top_eco1,max_delays_ns,11.176
pfx_top_eco1,period_ns,1.176
pfx_top_eco1,power_mw,125.676
pfx_top_eco1,setup_slack_ns,0.065434
pfx_top_eco1,synth_cells,22854
pfx_top_eco1,timed_endpoints,42833
pfx_top_eco1,wire_length_um,675590
pfx_top_eco2,bench_cycles,18578
pfx_top_eco2,bench_merged_per_kcycle,7929
pfx_top_eco2,bench_mixed_merged_per_kcycle,7562
pfx_top_eco2,cell_area_um2,5762.23
pfx_top_eco2,core_area_um2,97445.7
pfx_top_eco2,die_area_um2,98238.6
pfx_top_eco2,excepted_endpoints,17517
pfx_top_eco2,exceptions,17
pfx_top_eco2,hold_slack_ns,0.009339
pfx_top_eco2,max_delays_ns,11.176
pfx_top_eco2,period_ns,1.176
pfx_top_eco2,power_mw,125.676
pfx_top_eco2,setup_slack_ns,0.065398
pfx_top_eco2,synth_cells,22882
pfx_top_eco2,timed_endpoints,42833
pfx_top_eco2,wire_length_um,676232
pfx_top_revb,bench_cycles,18578
pfx_top_revb,bench_merged_per_kcycle,7929
pfx_top_revb,bench_mixed_merged_per_kcycle,7562
pfx_top_revb,cell_area_um2,5741.71
pfx_top_revb,core_area_um2,93523.7
pfx_top_revb,die_area_um2,94309
pfx_top_revb,excepted_endpoints,17387
pfx_top_revb,exceptions,17
pfx_top_revb,hold_slack_ns,0.009451
pfx_top_revb,max_delays_ns,11.176
pfx_top_revb,period_ns,1.176
pfx_top_revb,power_mw,125.871
pfx_top_revb,setup_slack_ns,0.075543
pfx_top_revb,synth_cells,22675
pfx_top_revb,timed_endpoints,42589
pfx_top_revb,wire_length_um,687370
pfx_top_revb_eco1,bench_cycles,18578
pfx_top_revb_eco1,bench_merged_per_kcycle,7929
pfx_top_revb_eco1,bench_mixed_merged_per_kcycle,7562
pfx_top_revb_eco1,cell_area_um2,5851.16
pfx_top_revb_eco1,core_area_um2,93523.7
pfx_top_revb_eco1,die_area_um2,94309
pfx_top_revb_eco1,excepted_endpoints,17517
pfx_top_revb_eco1,exceptions,17
pfx_top_revb_eco1,hold_slack_ns,0.008684
pfx_top_revb_eco1,max_delays_ns,11.176
pfx_top_revb_eco1,period_ns,1.176
pfx_top_revb_eco1,power_mw,125.987
pfx_top_revb_eco1,setup_slack_ns,0.072412
pfx_top_revb_eco1,synth_cells,22854
pfx_top_revb_eco1,timed_endpoints,42833
pfx_top_revb_eco1,wire_length_um,690418
pfx_top_revb_eco2,bench_cycles,18578
pfx_top_revb_eco2,bench_merged_per_kcycle,7929
pfx_top_revb_eco2,bench_mixed_merged_per_kcycle,7562
pfx_top_revb_eco2,cell_area_um2,5851.16
pfx_top_revb_eco2,core_area_um2,93523.7
pfx_top_revb_eco2,die_area_um2,94309
pfx_top_revb_eco2,excepted_endpoints,17517
pfx_top_revb_eco2,exceptions,17
pfx_top_revb_eco2,hold_slack_ns,0.008684
pfx_top_revb_eco2,max_delays_ns,11.176
pfx_top_revb_eco2,period_ns,1.176
pfx_top_revb_eco2,power_mw,125.987
pfx_top_revb_eco2,setup_slack_ns,0.072412
pfx_top_revb_eco2,synth_cells,22882
pfx_top_revb_eco2,timed_endpoints,42833
pfx_top_revb_eco2,wire_length_um,690997
