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

# In the shift mode the top reaches the scan pins from its own scan ports
# through the chains' hold buffers, so its part is long against the 10 ns
# shift clock, and the two sides share what is left evenly.
# scan
set_input_delay {*}$outside -max 5500 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 80 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 5500 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 65 [get_ports {scan_out[*]}]
