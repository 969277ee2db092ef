# Attribution slice, functional mode
source /opt/signoff/sdc.tcl

# core clock, 1.35 GHz
create_clock -name clk -period 740.7 [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold scan_en low, so the scan flops capture their functional data and the
# clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

source constraints/attribution_slice/boundary.sdc
