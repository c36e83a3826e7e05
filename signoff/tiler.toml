include = "signoff/tiler.limits.toml"
design = "design.json"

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

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["sim/fakeram7_256x34.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n"]
modes = ["func"]
reason = "each reset port is synchronised by two flops in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_ring_n"]
modes = ["shift"]
reason = "test_mode selects the reset ports directly, held inactive while shifting"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched by location"
