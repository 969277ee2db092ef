# Attribution slice timing ECO on the routed design
source flow/attribution_slice/settings.tcl
set_thread_count $threads

read_db $build/routed.odb
read_scenes
read_modes
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Repair the slew of the scan enable tree, which both modes hold constant,
# so that the timing repairs leave it alone. Free it, route the repair's
# changes and hold it again.
foreach mode {func shift} {
  set_mode $mode
  unset_case_analysis [get_ports $scan_enable_port]
}
global_route -start_incremental
estimate_parasitics -global_routing
repair_design
global_route -end_incremental
detailed_route -output_drc $build/reports/eco_drc.rpt -verbose 0
read_modes

# time on extracted wires, which reach the timer through a SPEF file
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco.spef
read_spef $build/eco.spef
puts "eco: before, wns [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"

# repair, route the changes and extract again
if {$eco_hook ne ""} {
  source $eco_hook
}
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco.spef
read_spef $build/eco.spef
puts "eco: after, wns [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"

write_db $build/eco.odb
puts "eco: done"
