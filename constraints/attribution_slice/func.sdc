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

# The functional mode times the scan pins too; the top holds its scan
# enable low there, so its side of them has no path, and they keep the
# budget of the plan.
# scan
set_input_delay {*}$outside -max 330 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 330 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min -15 [get_ports {scan_out[*]}]
