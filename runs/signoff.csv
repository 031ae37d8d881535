name,figure,value
sampler,bench_cycles,8061
sampler,bench_cycles_per_block_row,284
sampler,bench_mixed_tiles_pixels_per_cycle,0.419
sampler,bench_pixels_per_cycle,0.753
sampler,bench_slow_address_pixels_per_cycle,0.069
sampler,bench_spin30_pixels_per_cycle,0.487
sampler,bench_straddle_pixels_per_cycle,0.462
sampler,cell_area_um2,1.12819e+06
sampler,core_area_um2,1.88856e+07
sampler,die_area_um2,1.921e+07
sampler,excepted_endpoints,19248
sampler,exceptions,10
sampler,hold_slack_ns,0.024884
sampler,max_delays_ns,59.62
sampler,period_ns,9.62
sampler,power_mw,194.431
sampler,setup_slack_ns,0.150532
sampler,synth_cells,47432
sampler,timed_endpoints,47062
sampler,wire_length_um,1.09915e+07
sampler_lane,bench_cycles,7073
sampler_lane,bench_max_latency,18
sampler_lane,cell_area_um2,671390
sampler_lane,core_area_um2,1.84889e+06
sampler_lane,die_area_um2,1.8666e+06
sampler_lane,excepted_endpoints,0
sampler_lane,exceptions,3
sampler_lane,hold_slack_ns,0.065912
sampler_lane,period_ns,9.62
sampler_lane,power_mw,36.2611
sampler_lane,setup_slack_ns,0.35139
sampler_lane,synth_cells,34249
sampler_lane,timed_endpoints,27844
sampler_lane,wire_length_um,1.94676e+06
