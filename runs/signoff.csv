name,figure,value
eldorado_bac,bench_pipeline_latency_cycles,14
eldorado_bac,bench_pixels_per_cycle,2
eldorado_bac,cell_area_um2,388134
eldorado_bac,core_area_um2,5.95658e+06
eldorado_bac,die_area_um2,6.07277e+06
eldorado_bac,excepted_endpoints,1324
eldorado_bac,exceptions,13
eldorado_bac,hold_slack_ns,0.016913
eldorado_bac,max_delays_ns,12.658
eldorado_bac,period_ns,12.658
eldorado_bac,pipeline_latency_spread_cycles,0
eldorado_bac,power_mw,83.0454
eldorado_bac,setup_slack_ns,2.01295
eldorado_bac,synth_cells,25772
eldorado_bac,timed_endpoints,18861
eldorado_bac,wire_length_um,2.37956e+06
eldorado_bac_100,bench_pipeline_latency_cycles,14
eldorado_bac_100,bench_pixels_per_cycle,2
eldorado_bac_100,cell_area_um2,389385
eldorado_bac_100,core_area_um2,5.95658e+06
eldorado_bac_100,die_area_um2,6.07277e+06
eldorado_bac_100,eco_touched_pct,0.329202
eldorado_bac_100,excepted_endpoints,1346
eldorado_bac_100,exceptions,15
eldorado_bac_100,hold_slack_ns,0.04241
eldorado_bac_100,max_delays_ns,60
eldorado_bac_100,period_ns,10
eldorado_bac_100,pipeline_latency_spread_cycles,0
eldorado_bac_100,power_mw,93.792
eldorado_bac_100,setup_slack_ns,0.281228
eldorado_bac_100,synth_cells,25772
eldorado_bac_100,timed_endpoints,18881
eldorado_bac_100,wire_length_um,2.37851e+06
eldorado_bac_eco,bench_pipeline_latency_cycles,14
eldorado_bac_eco,bench_pixels_per_cycle,2
eldorado_bac_eco,cell_area_um2,389103
eldorado_bac_eco,core_area_um2,5.95658e+06
eldorado_bac_eco,die_area_um2,6.07277e+06
eldorado_bac_eco,eco_touched_pct,0.265575
eldorado_bac_eco,excepted_endpoints,1324
eldorado_bac_eco,exceptions,13
eldorado_bac_eco,hold_slack_ns,0.025346
eldorado_bac_eco,max_delays_ns,12.195
eldorado_bac_eco,period_ns,12.195
eldorado_bac_eco,pipeline_latency_spread_cycles,0
eldorado_bac_eco,power_mw,84.6047
eldorado_bac_eco,setup_slack_ns,1.55056
eldorado_bac_eco,synth_cells,25772
eldorado_bac_eco,timed_endpoints,18861
eldorado_bac_eco,wire_length_um,2.3781e+06
