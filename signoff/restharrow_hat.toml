# Restharrow-HAT top level: sign-off configuration
include = "signoff/restharrow_hat.limits.toml"
design = "design.json"
related_clocks = [["clk", "s_axi_aclk"]]

[files]
synth = "build/restharrow_hat/synth/restharrow_hat.v"
def = "build/restharrow_hat/final.def"
gds = "build/restharrow_hat/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/restharrow_hat/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/restharrow_hat/shift.sdc"]

# Directed cases beyond the twelve runs that the design description allows
[[extra_bench]]
top = "hat_tb"
files = ["tb/hat_tb_pkg.sv", "tb/hat_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=tenant_hold"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "attribution_slice"
lef = "build/attribution_slice/views/attribution_slice.lef"
gds = "build/attribution_slice/final.gds"
lib = { slow = "build/attribution_slice/views/attribution_slice_SS.lib", typical = "build/attribution_slice/views/attribution_slice_TT.lib", fast = "build/attribution_slice/views/attribution_slice_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan adds the scan flops (swapped in after the floorplan), the top's own chains stitched along the die after placement (four on clk, one on s_axi_aclk, none ending on a synchronizer's first stage), a buffer on each scan port and hold buffers on the shift paths; bits 31 to 0 run through the slices' own chains"

# Code that no input reaches
[[coverage.exclude]]
module = "attribution_slice"
text = ["default: begin"]
reason = "The completion engine and the flush sequencer use five of the eight codes of their three-bit state, and the reset and every transition give a used code. The default arms only return an unused code to idle."

[[coverage.exclude]]
module = "attribution_slice"
text = ["end else if (s4_counted) begin"]
reason = "At the top the record link of a slice never carries op 3, because the head ingress drops op 3 records and the crossbar sends zero when it grants nothing. S4 therefore holds a read, a write or a clear even when it is empty. The slice bench reaches this arm with the data of idle cycles and dropped records."

# Asynchronous inputs: the two reset pins, each into its synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "core reset pin, asynchronous at the pin, into the core reset synchronizer and the bit synchronizer that tells the AXI side"

[[crossing]]
scheme = "reset"
from = ["s_axi_aresetn"]
reason = "AXI reset pin, asynchronous at the pin, into the AXI reset synchronizer and the bit synchronizer that tells the core side"

# The scan inputs carry no data in functional mode, where scan_en is held
# low and the constraints give them false paths; the shift mode times them.
[[crossing]]
scheme = "static"
from = ["scan_in"]
reason = "held by the tester while scan_en is low; the chains shift only in the shift mode, which times these inputs against the shift clock"

# Planned budgets beyond the locked ones, and drivers and loads
[[timing.port]]
name = "clk"
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = "s_axi_aclk"
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = "head*_ready"
modes = ["func"]
output_ns = [0.0, 0.330]

[[timing.port]]
name = "hint_ready"
modes = ["func"]
input_ns = [0.0, 0.370]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name = "table_*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.260]
output_ns = [0.0, 0.260]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
