name,figure,value
hvr_fabric,bench_cycles,13119
hvr_fabric,bench_line_rate_gbps,806.43
hvr_fabric,bench_window_end_ns,10389.6
hvr_fabric,bench_window_start_ns,8373
hvr_fabric,cell_area_um2,7220.4
hvr_fabric,core_area_um2,92153.9
hvr_fabric,die_area_um2,93392.9
hvr_fabric,excepted_endpoints,558
hvr_fabric,exceptions,18
hvr_fabric,hold_slack_ns,0.005003
hvr_fabric,max_delays_ns,12.1663
hvr_fabric,multicycles,23
hvr_fabric,period_ns,0.8333
hvr_fabric,power_mw,238.269
hvr_fabric,setup_slack_ns,0.028055
hvr_fabric,synth_cells,27397
hvr_fabric,timed_endpoints,59508
hvr_fabric,wire_length_um,398160
hvr_fabric_eco,bench_cycles,11963
hvr_fabric_eco,bench_line_rate_gbps,806.43
hvr_fabric_eco,bench_window_end_ns,9426.29
hvr_fabric_eco,bench_window_start_ns,7409.7
hvr_fabric_eco,cell_area_um2,7117.4
hvr_fabric_eco,core_area_um2,92153.9
hvr_fabric_eco,die_area_um2,93392.9
hvr_fabric_eco,excepted_endpoints,408
hvr_fabric_eco,exceptions,16
hvr_fabric_eco,hold_slack_ns,0.00401
hvr_fabric_eco,max_delays_ns,10.8333
hvr_fabric_eco,multicycles,23
hvr_fabric_eco,period_ns,0.8333
hvr_fabric_eco,power_mw,258.418
hvr_fabric_eco,setup_slack_ns,0.021539
hvr_fabric_eco,synth_cells,27250
hvr_fabric_eco,timed_endpoints,59500
hvr_fabric_eco,wire_length_um,404575
hvr_tile,bench_cycles,13119
hvr_tile,bench_line_rate_gbps,806.43
hvr_tile,bench_window_end_ns,10389.6
hvr_tile,bench_window_start_ns,8373
hvr_tile,cell_area_um2,4626.41
hvr_tile,core_area_um2,8220.67
hvr_tile,die_area_um2,8618.4
hvr_tile,excepted_endpoints,0
hvr_tile,exceptions,2
hvr_tile,hold_slack_ns,0.001047
hvr_tile,period_ns,0.8333
hvr_tile,power_mw,28.838
hvr_tile,setup_slack_ns,0.014063
hvr_tile,synth_cells,26185
hvr_tile,timed_endpoints,29414
hvr_tile,wire_length_um,191047
