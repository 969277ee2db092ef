# Attribution slice: sign-off configuration
include = "signoff/attribution_slice.limits.toml"
design = "designs/attribution_slice.json"

[files]
synth = "build/attribution_slice/synth.v"
def = "build/attribution_slice/placed.def"

[[mode]]
name = "func"
sdc = ["constraints/attribution_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/attribution_slice/shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

# Slice pins: budgets derived from the far site's wire (see the slice budgets document)
[[timing.port]]
name = "clk"
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = "*"
input_ns = [0.0, 0.330]
output_ns = [-0.015, 0.330]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 60
