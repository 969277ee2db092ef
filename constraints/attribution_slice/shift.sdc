# Attribution slice, scan shift mode
source /opt/signoff/sdc.tcl

# shift clock, 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold scan_en high, so every scan flop takes its scan input and every clock
# gate stays open.
set_case_analysis 1 [get_ports scan_en]

source constraints/attribution_slice/boundary.sdc
