# Restharrow-HAT top level: limits from the specification
kind = "block"
kit = "asap7"

# planned size ceiling: twice the 28,000-cell estimate of the top's own logic
cells = 56000

[limits]
# 3% static drop in total, 2.0% of it at the top
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# core clock, 1.35 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.022]

# AXI4-Lite clock, core clock divided by two
[[timing.clock]]
name = "s_axi_aclk"
modes = ["func"]
period_ns = 1.4814
uncertainty_ns = [0.008, 0.022]

# scan shift, 100 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

# head record ports, west and south edges
[[timing.port]]
name = "head*"
modes = ["func"]
input_ns = [0.0, 0.330]

# vector-table port, notch edges
[[timing.port]]
name = "table_*"
modes = ["func"]
input_ns = [0.0, 0.260]
output_ns = [0.0, 0.260]

# hint stream, north edge
[[timing.port]]
name = "hint_*"
modes = ["func"]
output_ns = [0.0, 0.370]

# AXI4-Lite channels, north edge, against s_axi_aclk
[[timing.port]]
name = "s_axi_aw*"
modes = ["func"]
input_ns = [0.0, 0.810]
output_ns = [0.0, 0.810]

[[timing.port]]
name = "s_axi_w*"
modes = ["func"]
input_ns = [0.0, 0.810]
output_ns = [0.0, 0.810]

[[timing.port]]
name = "s_axi_b*"
modes = ["func"]
input_ns = [0.0, 0.810]
output_ns = [0.0, 0.810]

[[timing.port]]
name = "s_axi_araddr"
modes = ["func"]
input_ns = [0.0, 0.810]

[[timing.port]]
name = "s_axi_arvalid"
modes = ["func"]
input_ns = [0.0, 0.810]

[[timing.port]]
name = "s_axi_arready"
modes = ["func"]
output_ns = [0.0, 0.810]

[[timing.port]]
name = "s_axi_r*"
modes = ["func"]
input_ns = [0.0, 0.810]
output_ns = [0.0, 0.810]

# sustained rate of one slice, workload run
[[goal]]
figure = "bench_slice_records_per_cycle"
min = 0.98

# record accepted to hint out, uncontended hit, far slice included
[[goal]]
figure = "bench_max_hint_latency_cycles"
max = 14

# outline at RTL freeze: bounding box 391.104 x 782.840 um, notch a quarter of it
[[goal]]
figure = "die_area_um2"
max = 306172
