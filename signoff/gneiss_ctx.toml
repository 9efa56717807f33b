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
