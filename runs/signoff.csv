name,figure,value
sampler_lane,bench_cycles,7073
sampler_lane,bench_max_latency,18
sampler_lane,cell_area_um2,671018
sampler_lane,core_area_um2,1.84889e+06
sampler_lane,die_area_um2,1.8666e+06
sampler_lane,excepted_endpoints,0
sampler_lane,exceptions,4
sampler_lane,hold_slack_ns,0.005469
sampler_lane,period_ns,9.62
sampler_lane,power_mw,36.4197
sampler_lane,setup_slack_ns,0.411072
sampler_lane,synth_cells,34249
sampler_lane,timed_endpoints,22432
sampler_lane,wire_length_um,1.95057e+06
