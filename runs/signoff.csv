name,figure,value
tce_tile,bench_result_cycle,330
tce_tile,cell_area_um2,5852.03
tce_tile,core_area_um2,8620.16
tce_tile,die_area_um2,8817.98
tce_tile,excepted_endpoints,0
tce_tile,exceptions,1
tce_tile,hold_slack_ns,0.005972
tce_tile,period_ns,1
tce_tile,power_mw,6.32646
tce_tile,setup_slack_ns,0.04408
tce_tile,synth_cells,33816
tce_tile,timed_endpoints,30639
tce_tile,wire_length_um,175627
tce_tile_lanes2,bench_result_cycle,234
tce_tile_lanes2,cell_area_um2,6478.4
tce_tile_lanes2,core_area_um2,9595.74
tce_tile_lanes2,die_area_um2,9804.29
tce_tile_lanes2,excepted_endpoints,0
tce_tile_lanes2,exceptions,1
tce_tile_lanes2,hold_slack_ns,0.007121
tce_tile_lanes2,period_ns,1
tce_tile_lanes2,power_mw,7.86526
tce_tile_lanes2,setup_slack_ns,0.04246
tce_tile_lanes2,synth_cells,38116
tce_tile_lanes2,timed_endpoints,32448
tce_tile_lanes2,wire_length_um,205627
tce_tile_lanes2_1100,bench_result_cycle,234
tce_tile_lanes2_1100,cell_area_um2,6618.9
tce_tile_lanes2_1100,core_area_um2,9792.16
tce_tile_lanes2_1100,die_area_um2,10003
tce_tile_lanes2_1100,excepted_endpoints,0
tce_tile_lanes2_1100,exceptions,1
tce_tile_lanes2_1100,hold_slack_ns,0.006525
tce_tile_lanes2_1100,period_ns,0.909
tce_tile_lanes2_1100,power_mw,8.95505
tce_tile_lanes2_1100,setup_slack_ns,0.03328
tce_tile_lanes2_1100,synth_cells,38763
tce_tile_lanes2_1100,timed_endpoints,32478
tce_tile_lanes2_1100,wire_length_um,208908
tce_tile_lanes2_lp,bench_result_cycle,234
tce_tile_lanes2_lp,cell_area_um2,6535.86
tce_tile_lanes2_lp,core_area_um2,9595.74
tce_tile_lanes2_lp,die_area_um2,9804.29
tce_tile_lanes2_lp,excepted_endpoints,0
tce_tile_lanes2_lp,exceptions,1
tce_tile_lanes2_lp,hold_slack_ns,0.008812
tce_tile_lanes2_lp,period_ns,1
tce_tile_lanes2_lp,power_mw,6.95109
tce_tile_lanes2_lp,setup_slack_ns,0.051421
tce_tile_lanes2_lp,synth_cells,39155
tce_tile_lanes2_lp,timed_endpoints,32596
tce_tile_lanes2_lp,wire_length_um,211749
tce_top,bench_cycles_per_block,50
tce_top,cell_area_um2,2077.96
tce_top,core_area_um2,95004.6
tce_top,die_area_um2,102772
tce_top,excepted_endpoints,4
tce_top,exceptions,3
tce_top,hold_slack_ns,0.005444
tce_top,max_delays_ns,1
tce_top,period_ns,1
tce_top,power_mw,110.43
tce_top,setup_slack_ns,0.073868
tce_top,synth_cells,9398
tce_top,timed_endpoints,22368
tce_top,wire_length_um,169042
tce_top_eco1,bench_cycles_per_block,50
tce_top_eco1,bench_drain_cycles,528
tce_top_eco1,cell_area_um2,2293.61
tce_top_eco1,core_area_um2,95004.6
tce_top_eco1,die_area_um2,102772
tce_top_eco1,excepted_endpoints,4
tce_top_eco1,exceptions,3
tce_top_eco1,hold_slack_ns,0.005449
tce_top_eco1,max_delays_ns,1
tce_top_eco1,period_ns,1
tce_top_eco1,power_mw,110.888
tce_top_eco1,setup_slack_ns,0.068668
tce_top_eco1,synth_cells,10456
tce_top_eco1,timed_endpoints,23698
tce_top_eco1,wire_length_um,181439
tce_top_lanes2,bench_cycles_per_block,32
tce_top_lanes2,bench_drain_cycles,530
tce_top_lanes2,cell_area_um2,2253.11
tce_top_lanes2,core_area_um2,110862
tce_top_lanes2,die_area_um2,112309
tce_top_lanes2,excepted_endpoints,4
tce_top_lanes2,exceptions,3
tce_top_lanes2,hold_slack_ns,0.006748
tce_top_lanes2,max_delays_ns,1
tce_top_lanes2,period_ns,1
tce_top_lanes2,power_mw,123.156
tce_top_lanes2,setup_slack_ns,0.07678
tce_top_lanes2,synth_cells,10255
tce_top_lanes2,timed_endpoints,23658
tce_top_lanes2,wire_length_um,179749
tce_top_lanes2_1100,bench_cycles_per_block,32
tce_top_lanes2_1100,bench_drain_cycles,530
tce_top_lanes2_1100,cell_area_um2,2257.35
tce_top_lanes2_1100,core_area_um2,112827
tce_top_lanes2_1100,die_area_um2,114287
tce_top_lanes2_1100,excepted_endpoints,4
tce_top_lanes2_1100,exceptions,3
tce_top_lanes2_1100,hold_slack_ns,0.004832
tce_top_lanes2_1100,max_delays_ns,0.909
tce_top_lanes2_1100,period_ns,0.909
tce_top_lanes2_1100,power_mw,134.279
tce_top_lanes2_1100,setup_slack_ns,0.063355
tce_top_lanes2_1100,synth_cells,10229
tce_top_lanes2_1100,timed_endpoints,23658
tce_top_lanes2_1100,wire_length_um,174066
tce_top_lanes2_lp,bench_cycles_per_block,32
tce_top_lanes2_lp,bench_drain_cycles,530
tce_top_lanes2_lp,cell_area_um2,2203.39
tce_top_lanes2_lp,core_area_um2,110862
tce_top_lanes2_lp,die_area_um2,112309
tce_top_lanes2_lp,excepted_endpoints,4
tce_top_lanes2_lp,exceptions,3
tce_top_lanes2_lp,hold_slack_ns,0.005866
tce_top_lanes2_lp,max_delays_ns,1
tce_top_lanes2_lp,period_ns,1
tce_top_lanes2_lp,power_mw,114.792
tce_top_lanes2_lp,setup_slack_ns,0.100199
tce_top_lanes2_lp,synth_cells,10447
tce_top_lanes2_lp,timed_endpoints,23673
tce_top_lanes2_lp,wire_length_um,195764
tce_top_lanes2_lp_eco2,bench_cycles_per_block,32
tce_top_lanes2_lp_eco2,bench_drain_cycles,530
tce_top_lanes2_lp_eco2,cell_area_um2,2339.14
tce_top_lanes2_lp_eco2,core_area_um2,110862
tce_top_lanes2_lp_eco2,die_area_um2,112309
tce_top_lanes2_lp_eco2,excepted_endpoints,4
tce_top_lanes2_lp_eco2,exceptions,3
tce_top_lanes2_lp_eco2,hold_slack_ns,0.006385
tce_top_lanes2_lp_eco2,max_delays_ns,1
tce_top_lanes2_lp_eco2,period_ns,1
tce_top_lanes2_lp_eco2,power_mw,114.786
tce_top_lanes2_lp_eco2,setup_slack_ns,0.107177
tce_top_lanes2_lp_eco2,synth_cells,10252
tce_top_lanes2_lp_eco2,timed_endpoints,23823
tce_top_lanes2_lp_eco2,wire_length_um,190990
tce_top_lanes2_lp_spares,bench_cycles_per_block,32
tce_top_lanes2_lp_spares,bench_drain_cycles,530
tce_top_lanes2_lp_spares,cell_area_um2,2339.14
tce_top_lanes2_lp_spares,core_area_um2,110862
tce_top_lanes2_lp_spares,die_area_um2,112309
tce_top_lanes2_lp_spares,excepted_endpoints,4
tce_top_lanes2_lp_spares,exceptions,3
tce_top_lanes2_lp_spares,hold_slack_ns,0.006385
tce_top_lanes2_lp_spares,max_delays_ns,1
tce_top_lanes2_lp_spares,period_ns,1
tce_top_lanes2_lp_spares,power_mw,114.784
tce_top_lanes2_lp_spares,setup_slack_ns,0.10715
tce_top_lanes2_lp_spares,synth_cells,10447
tce_top_lanes2_lp_spares,timed_endpoints,23823
tce_top_lanes2_lp_spares,wire_length_um,190610
