name,figure,value
tiler,bench_workload_cycles,3669
tiler,bench_workload_primitives,3072
tiler,bench_workload_vertices,3271
tiler,cell_area_um2,18847.6
tiler,core_area_um2,44635.9
tiler,cycles_per_primitive,1.19434
tiler,cycles_per_vertex,1.12168
tiler,die_area_um2,45572.1
tiler,excepted_endpoints,12796
tiler,exceptions,21
tiler,hold_slack_ns,-0.002174
tiler,max_delays_ns,10.9375
tiler,period_ns,0.9375
tiler,power_mw,156.625
tiler,setup_slack_ns,0.010982
tiler,synth_cells,126419
tiler,timed_endpoints,95590
tiler,wire_length_um,1.03622e+06
tiler_eco,bench_workload_cycles,3669
tiler_eco,bench_workload_primitives,3072
tiler_eco,bench_workload_vertices,3271
tiler_eco,cell_area_um2,19194.1
tiler_eco,core_area_um2,44635.9
tiler_eco,cycles_per_primitive,1.19434
tiler_eco,cycles_per_vertex,1.12168
tiler_eco,die_area_um2,45572.1
tiler_eco,excepted_endpoints,12796
tiler_eco,exceptions,21
tiler_eco,hold_slack_ns,0.009017
tiler_eco,max_delays_ns,10.9375
tiler_eco,period_ns,0.9375
tiler_eco,power_mw,157.755
tiler_eco,setup_slack_ns,0.007401
tiler_eco,synth_cells,126419
tiler_eco,timed_endpoints,95590
tiler_eco,wire_length_um,1.04114e+06
