name,figure,value
hvr_tile,bench_cycles,11963
hvr_tile,bench_line_rate_gbps,806.43
hvr_tile,bench_window_end_ns,9426.29
hvr_tile,bench_window_start_ns,7409.7
hvr_tile,cell_area_um2,5092.88
hvr_tile,core_area_um2,8220.67
hvr_tile,die_area_um2,8618.4
hvr_tile,excepted_endpoints,0
hvr_tile,exceptions,2
hvr_tile,hold_slack_ns,0.000116
hvr_tile,period_ns,0.8333
hvr_tile,power_mw,31.3421
hvr_tile,setup_slack_ns,0.006149
hvr_tile,synth_cells,26185
hvr_tile,timed_endpoints,29414
hvr_tile,wire_length_um,198671
