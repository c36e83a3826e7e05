kind = "block"
kit = "asap7"

# twice the first estimate of 50,000 instances; the frozen RTL synthesises to about 111,000 cells
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power at full rate, added for the drop analysis
[power.macro_mw]
fakeram7_64x256 = 5.0
fakeram7_256x34 = 3.0
fakeregfile_128x64 = 3.0

# functional clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.9375
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# geometry pipe, abutting on the west edge
[[timing.port]]
name = "vtx_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "prim_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# memory fabric stop, across the GPU
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# fragment side fences
[[timing.port]]
name = "fence_*"
modes = ["func"]
input_ns = [0.0, 0.420]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# register ring on clk_ring
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# one primitive and one new vertex every two cycles
[[goal]]
figure = "cycles_per_primitive"
value = "bench_workload_cycles / bench_workload_primitives"
max = 2.0

[[goal]]
figure = "cycles_per_vertex"
value = "bench_workload_cycles / bench_workload_vertices"
max = 2.0

# outline frozen at RTL freeze: die 260.874 x 174.690 um, core 258.714 x 172.530 um at 52% utilization and 3:2
[[goal]]
figure = "die_area_um2"
min = 45560.0
max = 45585.0
