# Top level model timed at its ports

# keep the thread count of the command line, which the top's settings raise
set session_threads [ord::thread_count]
source flow/restharrow_hat/settings.tcl
set_thread_count $session_threads
source flow/handoff/port_slack.tcl

set corner $::env(CORNER)
set handoff $::env(HANDOFF_DIR)
set lef_dir $::env(PLATFORM_DIR)/lef

# read the model of the corner beside the cells that drive the ports
foreach lib [corner_libraries $corner] {
  read_liberty $lib
}
read_liberty $handoff/lib/${design}_$corner.lib
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $handoff/lef/$design.lef

# link one instance of the model
read_verilog $handoff/work/${design}_model.v
link_design ${design}_model
set model [get_cells u_model]
puts "handoff: model [get_property $model ref_name] from [get_name [get_property [get_lib_cells -of_objects $model] library]]"

# Time the ports as the netlist's read-back does, against the clock edge
# at the pins.
read_sdc $handoff/sdc/${design}_func.sdc
set_propagated_clock [all_clocks]
write_port_slack $handoff/check/${design}_model_$corner.ports model $corner func
