name,figure,value
me_transform,bench_mb_cycles,2287
me_transform,bench_mb_latency,4270
me_transform,cell_area_um2,1.38406e+06
me_transform,core_area_um2,3.62579e+06
me_transform,die_area_um2,3.74507e+06
me_transform,excepted_endpoints,4082
me_transform,exceptions,16
me_transform,hold_slack_ns,0.059733
me_transform,max_delays_ns,8
me_transform,period_ns,8.474
me_transform,power_mw,79.2057
me_transform,setup_slack_ns,0.4585
me_transform,synth_cells,118254
me_transform,timed_endpoints,44456
me_transform,wire_length_um,3.86385e+06
