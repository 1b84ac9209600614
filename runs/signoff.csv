name,figure,value
tce_tile,bench_result_cycle,234
tce_tile,cell_area_um2,6665.84
tce_tile,core_area_um2,9595.74
tce_tile,die_area_um2,9804.29
tce_tile,excepted_endpoints,0
tce_tile,exceptions,1
tce_tile,hold_slack_ns,0.007821
tce_tile,period_ns,1
tce_tile,power_mw,8.39401
tce_tile,setup_slack_ns,0.006824
tce_tile,synth_cells,38733
tce_tile,timed_endpoints,26038
tce_tile,wire_length_um,205715
