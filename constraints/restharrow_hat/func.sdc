# Restharrow-HAT top level, functional mode
source /opt/signoff/sdc.tcl

# core clock, 1.35 GHz
create_clock -name clk -period 740.7 [get_ports clk]

# configuration clock, the core clock divided by two outside the block, with
# rising edges aligned at the pins, so paths between the two are timed
create_clock -name s_axi_aclk -period 1481.4 [get_ports s_axi_aclk]

set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold scan_en low, so the scan flops capture their functional data and the
# clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

source constraints/restharrow_hat/boundary.sdc
