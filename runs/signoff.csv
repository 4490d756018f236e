name,figure,value
eldorado_bac,bench_pipeline_latency_cycles,14
eldorado_bac,bench_pixels_per_cycle,2
eldorado_bac,cell_area_um2,396627
eldorado_bac,core_area_um2,5.79279e+06
eldorado_bac,die_area_um2,5.91053e+06
eldorado_bac,excepted_endpoints,888
eldorado_bac,exceptions,11
eldorado_bac,hold_slack_ns,-0.06278
eldorado_bac,max_delays_ns,12.658
eldorado_bac,period_ns,12.658
eldorado_bac,pipeline_latency_spread_cycles,0
eldorado_bac,power_mw,81.7321
eldorado_bac,setup_slack_ns,1.20966
eldorado_bac,synth_cells,25363
eldorado_bac,timed_endpoints,18740
eldorado_bac,wire_length_um,2.48247e+06
