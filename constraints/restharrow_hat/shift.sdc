# Restharrow-HAT top level, scan shift mode
source /opt/signoff/sdc.tcl

# shift clocks, 100 MHz on both pins
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name s_axi_aclk -period 10000 [get_ports s_axi_aclk]

set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold scan_en high, so every scan flop takes its scan input and every clock
# gate stays open.
set_case_analysis 1 [get_ports scan_en]

source constraints/restharrow_hat/boundary.sdc
