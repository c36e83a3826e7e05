name,figure,value
tiler,bench_workload_cycles,3814
tiler,bench_workload_primitives,3072
tiler,bench_workload_vertices,3271
tiler,cell_area_um2,15748
tiler,core_area_um2,43125.9
tiler,cycles_per_primitive,1.24154
tiler,cycles_per_vertex,1.166
tiler,die_area_um2,44046.2
tiler,excepted_endpoints,8120
tiler,exceptions,20
tiler,hold_slack_ns,0.000748
tiler,max_delays_ns,10.9375
tiler,period_ns,0.9375
tiler,power_mw,144.31
tiler,setup_slack_ns,-0.027514
tiler,synth_cells,103616
tiler,timed_endpoints,80574
tiler,wire_length_um,935668
