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

# With scan_en held low the chains do not shift. The scan inputs then reach
# no register that captures them, which the equivalence proof of the final
# netlist with scan_en at 0 shows, and the scan outputs carry no data, as
# the interface specification defines them in shift mode only. The shift
# mode times both at its own period, so they are false paths here.
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to [get_ports {scan_out[*]}]
