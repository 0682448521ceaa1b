name,figure,value
fitter_tile,bench_fits_per_tile_cycle,2
fitter_tile,bench_latency_cycles,61
fitter_tile,bench_traffic_end_ns,37172
fitter_tile,bench_traffic_start_ns,2406
fitter_tile,cell_area_um2,810474
fitter_tile,core_area_um2,1.26017e+06
fitter_tile,die_area_um2,1.27944e+06
fitter_tile,excepted_endpoints,0
fitter_tile,exceptions,4
fitter_tile,hold_slack_ns,0.024347
fitter_tile,period_ns,7.27
fitter_tile,power_mw,57.682
fitter_tile,setup_slack_ns,0.096281
fitter_tile,synth_cells,50054
fitter_tile,timed_endpoints,19006
fitter_tile,wire_length_um,2.34174e+06
segment_fitter,bench_fits_per_tile_cycle,2
segment_fitter,bench_latency_cycles,61
segment_fitter,bench_traffic_end_ns,37172
segment_fitter,bench_traffic_start_ns,2406
segment_fitter,cell_area_um2,1.25011e+06
segment_fitter,core_area_um2,7.50535e+06
segment_fitter,die_area_um2,7.62842e+06
segment_fitter,excepted_endpoints,420
segment_fitter,exceptions,16
segment_fitter,hold_slack_ns,-0.015922
segment_fitter,max_delays_ns,7.27
segment_fitter,period_ns,7.27
segment_fitter,power_mw,302.586
segment_fitter,setup_slack_ns,-0.838623
segment_fitter,synth_cells,54889
segment_fitter,timed_endpoints,48681
segment_fitter,wire_length_um,5.46048e+06
