# Attribution slice: sign-off configuration
include = "signoff/attribution_slice.limits.toml"
design = "designs/attribution_slice.json"

[files]
synth = "build/attribution_slice/synth.v"
def = "build/attribution_slice/final.def"
gds = "build/attribution_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/attribution_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/attribution_slice/shift.sdc"]

# Seed repeats beyond the twelve runs that the design description allows
[[extra_bench]]
top = "slice_tb"
files = ["tb/slice_tb_pkg.sv", "tb/slice_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=random +seed=2", "+test=c2 +seed=4"]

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
reason = "scan adds the scan flops (swapped in after the floorplan), four chains stitched by location in vertical strips after placement, a buffer on each scan port and hold buffers on the shift paths"

# Bits 61 and 60 of each fetched entry are zero in the table's format, and
# no merge or class reads them, so synthesis leaves their inputs unloaded.
[[allow]]
what = "unread_input"
names = ["rsp_data[60]", "rsp_data[61]", "rsp_data[124]", "rsp_data[125]", "rsp_data[188]", "rsp_data[189]", "rsp_data[252]", "rsp_data[253]"]
reason = "bits 61 and 60 of each entry are zero in the vector table's format and no merge or class reads them"

# Code that no input reaches
[[coverage.exclude]]
module = "attribution_slice"
text = ["default: begin"]
reason = "The completion engine and the flush sequencer use five of the eight codes of their three-bit state, and the reset and every transition give a used code. The default arms only return an unused code to idle."

# Slice pins: budgets split from the measured sites (slice budgets document,
# section How the budgets were derived). The entry for every pin is the
# loosest of them, and each interface's entry tightens it to its own.
[[timing.port]]
name = "clk"
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = "*"
input_ns = [0.080, 0.295]
output_ns = [0.065, 0.330]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 60

# reset from the spine pipeline
[[timing.port]]
name = "rst"
input_ns = [0.000, 0.295]


# records from the crossbar
[[timing.port]]
name = "rec_valid"
input_ns = [0.000, 0.430]

[[timing.port]]
name = "rec_data*"
input_ns = [0.000, 0.430]

[[timing.port]]
name = "rec_credit"
output_ns = [-0.025, 0.395]


# table requests
[[timing.port]]
name = "req_valid"
output_ns = [-0.045, 0.445]

[[timing.port]]
name = "req_write"
output_ns = [-0.045, 0.445]

[[timing.port]]
name = "req_line*"
output_ns = [-0.045, 0.445]

[[timing.port]]
name = "req_index*"
output_ns = [-0.045, 0.445]

[[timing.port]]
name = "req_beat"
output_ns = [-0.045, 0.445]

[[timing.port]]
name = "req_data*"
output_ns = [-0.045, 0.445]

[[timing.port]]
name = "req_credit"
input_ns = [0.000, 0.420]


# fill responses
[[timing.port]]
name = "rsp_valid"
input_ns = [0.000, 0.425]

[[timing.port]]
name = "rsp_index*"
input_ns = [0.000, 0.425]

[[timing.port]]
name = "rsp_beat"
input_ns = [0.000, 0.425]

[[timing.port]]
name = "rsp_data*"
input_ns = [0.000, 0.425]


# class-change hints
[[timing.port]]
name = "hint_valid"
output_ns = [-0.045, 0.460]

[[timing.port]]
name = "hint_data*"
output_ns = [-0.045, 0.460]

[[timing.port]]
name = "hint_credit"
input_ns = [0.015, 0.425]


# flush and counter events
[[timing.port]]
name = "flush_start"
input_ns = [0.025, 0.460]

[[timing.port]]
name = "flush_done"
output_ns = [-0.030, 0.435]

[[timing.port]]
name = "event_miss"
output_ns = [-0.030, 0.435]

[[timing.port]]
name = "event_writeback"
output_ns = [-0.030, 0.435]


# scan, functional mode
[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.000, 0.330]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.000, 0.330]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [-0.015, 0.330]


# scan, shift mode
[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.080, 5.500]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.080, 5.500]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.065, 5.500]
