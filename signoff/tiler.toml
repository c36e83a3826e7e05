include = "signoff/tiler.limits.toml"
design = "design.json"
# about 110,000 instances after the tree and repair: every tool gets four times its usual time
patience = 4

[files]
synth = "build/flow/synth/tiler.v"
odb = "build/flow/final/tiler.odb"
gds = "build/flow/final/tiler.gds"

[[mode]]
name = "func"
sdc = ["constraints/tiler_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tiler_shift.sdc"]

# scan shift keeps the functional port budgets, since the same neighbours drive the pins
[[timing.port]]
name = "vtx_*"
modes = ["shift"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "prim_*"
modes = ["shift"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "fence_*"
modes = ["shift"]
input_ns = [0.0, 0.420]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# clocks, resets and test pins come from the top level's buffers
[[timing.port]]
name = "clk_*"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "rst_*"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "test_mode"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["sim/fakeram7_256x34.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[allow]]
what = "constant_output"
names = ["axi_awlen*", "axi_awcache*", "axi_awprot*", "axi_wlast", "axi_bready", "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]", "axi_awaddr[5]"]
reason = "the interface fixes these AXI fields: every write is one 64-byte-aligned beat with fixed attributes, and responses are always taken"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n"]
modes = ["func"]
reason = "each reset port is synchronised by two flops in each domain that takes it, rst_ring_n in clk_ring and in clk_core"

# While shifting, scan_en holds every flop on its scan input, so rst_ring_n reaches no
# register in that mode and needs no entry there.
[[crossing]]
scheme = "other"
from = ["rst_core_n"]
modes = ["shift"]
reason = "test_mode passes rst_core_n straight to the logic, and it is held inactive while shifting"

[[crossing]]
scheme = "synchroniser"
from = ["ring_node*config_request*", "ring_core*config_acknowledge*", "ring_core*status_request*", "ring_node*status_acknowledge*"]
reason = "four-phase request and acknowledge of the configuration and status crossings, each into a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["ring_node*config_enable*", "ring_node*config_clear*", "ring_node*config_ring_base*", "ring_node*config_ring_size*", "ring_node*config_threshold*", "ring_node*config_width*", "ring_node*config_height*", "ring_core*held_*"]
reason = "configuration and status words held stable from before the request until the acknowledge, captured on the synchronised request"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched by location"
