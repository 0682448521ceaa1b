name,figure,value
fitter_tile,bench_fits_per_tile_cycle,2
fitter_tile,bench_latency_cycles,62
fitter_tile,bench_traffic_end_ns,37172
fitter_tile,bench_traffic_start_ns,2406
fitter_tile,cell_area_um2,898863
fitter_tile,core_area_um2,1.40797e+06
fitter_tile,die_area_um2,1.42938e+06
fitter_tile,excepted_endpoints,0
fitter_tile,exceptions,4
fitter_tile,hold_slack_ns,0.056897
fitter_tile,period_ns,7.27
fitter_tile,power_mw,68.1351
fitter_tile,setup_slack_ns,0.253889
fitter_tile,synth_cells,56200
fitter_tile,timed_endpoints,21382
fitter_tile,wire_length_um,2.62181e+06
