# Attribution slice boundary

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files have a typical view only, so their delays get 10% each
# way in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Drive the inputs as the spine does. The timing views are written with
# sdc_no_drivers set, because a driver on the clock port would be counted
# into every arc of the view.
if {![info exists ::sdc_no_drivers]} {
  set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports clk]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
}

# far-site wire and spine repeater on every output, as the top measures it
set_load 60 [all_outputs]

# Budgets against the mean clock arrival at the registers, one interface a
# group. Each splits the period between the top's part at its worst site
# and the slice's own path, both measured on the routed layouts of eff714e
# (slice budgets document, section How the budgets were derived). The top
# gets at least 25 ps over its part, with its sites balanced to the mean
# insertion, and where more is left the two sides share it evenly.
set outside [at_mean_arrival clk]

# reset from the spine pipeline
set_input_delay {*}$outside -max 295 [get_ports rst]
set_input_delay {*}$outside -min 0 [get_ports rst]

# records from the crossbar
set_input_delay {*}$outside -max 430 [get_ports {rec_valid rec_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rec_valid rec_data[*]}]
set_output_delay {*}$outside -max 395 [get_ports rec_credit]
set_output_delay {*}$outside -min -25 [get_ports rec_credit]

# table requests
set_output_delay {*}$outside -max 445 [get_ports {req_valid req_write req_line[*] req_index[*] req_beat req_data[*]}]
set_output_delay {*}$outside -min -45 [get_ports {req_valid req_write req_line[*] req_index[*] req_beat req_data[*]}]
set_input_delay {*}$outside -max 420 [get_ports req_credit]
set_input_delay {*}$outside -min 0 [get_ports req_credit]

# fill responses
set_input_delay {*}$outside -max 425 [get_ports {rsp_valid rsp_index[*] rsp_beat rsp_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rsp_valid rsp_index[*] rsp_beat rsp_data[*]}]

# class-change hints
set_output_delay {*}$outside -max 460 [get_ports {hint_valid hint_data[*]}]
set_output_delay {*}$outside -min -45 [get_ports {hint_valid hint_data[*]}]
set_input_delay {*}$outside -max 425 [get_ports hint_credit]
set_input_delay {*}$outside -min 15 [get_ports hint_credit]

# flush and counter events
set_input_delay {*}$outside -max 460 [get_ports flush_start]
set_input_delay {*}$outside -min 25 [get_ports flush_start]
set_output_delay {*}$outside -max 435 [get_ports {flush_done event_miss event_writeback}]
set_output_delay {*}$outside -min -30 [get_ports {flush_done event_miss event_writeback}]

# The scan pins' budgets depend on the mode, and each mode's file sets them.
