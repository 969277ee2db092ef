# Attribution slice: limits from the specification
kind = "block"
kit = "asap7"

# planned size ceiling: twice the 36,000-cell estimate
cells = 72000

[limits]
# 3% static drop in total, 1.0% of it inside the slice
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
# the macros have no characterized power
macro_mw.fakeregfile_64x64 = 2.0
macro_mw.fakeregfile_128x64 = 2.0

# core clock, 1.35 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.022]

# scan shift, 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

# outline at RTL freeze: 118.368 x 154.710 um, the core at 62% utilization
[[goal]]
figure = "die_area_um2"
max = 18313
