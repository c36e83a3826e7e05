name,figure,value
tiler,bench_workload_cycles,3758
tiler,bench_workload_primitives,3072
tiler,bench_workload_vertices,3271
tiler,cell_area_um2,18525.2
tiler,core_area_um2,44635.9
tiler,cycles_per_primitive,1.22331
tiler,cycles_per_vertex,1.14888
tiler,die_area_um2,45572.1
tiler,excepted_endpoints,12574
tiler,exceptions,20
tiler,hold_slack_ns,0.001226
tiler,max_delays_ns,10.9375
tiler,period_ns,0.9375
tiler,power_mw,152.846
tiler,setup_slack_ns,0.010055
tiler,synth_cells,122186
tiler,timed_endpoints,92952
tiler,wire_length_um,1.08044e+06
tiler_eco,bench_workload_cycles,3758
tiler_eco,bench_workload_primitives,3072
tiler_eco,bench_workload_vertices,3271
tiler_eco,cell_area_um2,18893
tiler_eco,core_area_um2,44635.9
tiler_eco,cycles_per_primitive,1.22331
tiler_eco,cycles_per_vertex,1.14888
tiler_eco,die_area_um2,45572.1
tiler_eco,excepted_endpoints,12574
tiler_eco,exceptions,20
tiler_eco,hold_slack_ns,0.001759
tiler_eco,max_delays_ns,10.9375
tiler_eco,period_ns,0.9375
tiler_eco,power_mw,153.745
tiler_eco,setup_slack_ns,0.008921
tiler_eco,synth_cells,122186
tiler_eco,timed_endpoints,92952
tiler_eco,wire_length_um,1.08627e+06
