# Restharrow-HAT boundary

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files inside the slices have a typical view only, so their
# delays get 10% each way in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Drive the inputs as the neighbours do. Timing views are written with
# sdc_no_drivers set, because a driver on a clock port would be counted into
# every arc of the view.
if {![info exists ::sdc_no_drivers]} {
  set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {clk s_axi_aclk}]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
}

# Load the outputs with the inputs of the neighbours: the memory scheduler
# stands next to the notch edges, the heads, the placement engine and the
# configuration master a short wire away.
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_load 4 [get_ports {table_req_valid table_req_write table_req_line[*] table_req_tag[*] table_req_beat table_req_data[*] table_rsp_ready}]
set_load 10 [get_ports {head*_ready hint_valid hint_data[*] scan_out[*]}]
set_load 10 $axi_outputs

# budgets against the mean clock arrival at the registers
set core [at_mean_arrival clk]
set configuration [at_mean_arrival s_axi_aclk]

# Give the asynchronous resets their clock's edge alone, not the mean
# arrival at the registers, since their bound below leaves the clock
# latency out on the capture side and would otherwise count it at launch.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock s_axi_aclk 0 [get_ports s_axi_aresetn]

# The resets are asynchronous at the pins and go to their synchronizers
# only: bound their wires instead of timing them to a clock edge.
set_max_delay -ignore_clock_latency 370 -from [get_ports {rst_n s_axi_aresetn}]

# Leave the hold of the asynchronous resets to their synchronizers, because
# the pins may change at any time.
set_false_path -hold -from [get_ports {rst_n s_axi_aresetn}]

# head record ports, west and south
set_input_delay {*}$core -max 330 [get_ports {head*_valid head*_record[*]}]
set_input_delay {*}$core -min 0 [get_ports {head*_valid head*_record[*]}]
set_output_delay {*}$core -max 330 [get_ports head*_ready]
set_output_delay {*}$core -min 0 [get_ports head*_ready]

# vector-table requests, notch south edge
set_output_delay {*}$core -max 260 [get_ports {table_req_valid table_req_write table_req_line[*] table_req_tag[*] table_req_beat table_req_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {table_req_valid table_req_write table_req_line[*] table_req_tag[*] table_req_beat table_req_data[*]}]
set_input_delay {*}$core -max 260 [get_ports table_req_ready]
set_input_delay {*}$core -min 0 [get_ports table_req_ready]

# vector-table responses, notch west edge
set_input_delay {*}$core -max 260 [get_ports {table_rsp_valid table_rsp_tag[*] table_rsp_beat table_rsp_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {table_rsp_valid table_rsp_tag[*] table_rsp_beat table_rsp_data[*]}]
set_output_delay {*}$core -max 260 [get_ports table_rsp_ready]
set_output_delay {*}$core -min 0 [get_ports table_rsp_ready]

# hint stream, north
set_output_delay {*}$core -max 370 [get_ports {hint_valid hint_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {hint_valid hint_data[*]}]
set_input_delay {*}$core -max 370 [get_ports hint_ready]
set_input_delay {*}$core -min 0 [get_ports hint_ready]

# AXI4-Lite configuration, north
set_input_delay {*}$configuration -max 810 $axi_inputs
set_input_delay {*}$configuration -min 0 $axi_inputs
set_output_delay {*}$configuration -max 810 $axi_outputs
set_output_delay {*}$configuration -min 0 $axi_outputs

# scan, north: chains 0 to 35 are on the core clock, chain 36 on the
# configuration clock
set core_scan_in [get_ports scan_en]
set core_scan_out {}
for {set chain 0} {$chain < 36} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 330 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 330 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$configuration -max 330 [get_ports {scan_in[36]}]
set_input_delay {*}$configuration -min 0 [get_ports {scan_in[36]}]
set_output_delay {*}$configuration -max 330 [get_ports {scan_out[36]}]
set_output_delay {*}$configuration -min 0 [get_ports {scan_out[36]}]
