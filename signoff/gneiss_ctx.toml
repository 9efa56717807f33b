include = "signoff/gneiss_ctx.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/gneiss_ctx/1_synth.v"
odb = "build/gneiss_ctx/final.odb"
gds = "build/gneiss_ctx/final.gds"

[[mode]]
name = "func"
sdc = ["sdc/gneiss_ctx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/gneiss_ctx_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "pipe_*"
modes = ["shift"]
input_ns = [0.0, 0.390]
output_ns = [0.0, 0.390]

[[timing.port]]
name = "lret_*"
modes = ["shift"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[timing.port]]
name = "snoop_*"
modes = ["shift"]
input_ns = [0.0, 0.555]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# outline of the design at RTL freeze (198.882 x 132.570 um)
[[goal]]
figure = "die_area_um2"
max = 26366
