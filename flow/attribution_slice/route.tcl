# Attribution slice routing
source flow/attribution_slice/settings.tcl
set_thread_count $threads

read_db $build/cts.odb
read_scenes
read_modes
set block [ord::get_db_block]
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# route globally, then repair on the global routes
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -congestion_report_file $build/reports/congestion.rpt
estimate_parasitics -global_routing
puts "route: global routes, wns [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -congestion_report_file $build/reports/congestion.rpt
estimate_parasitics -global_routing
puts "route: repaired global routes, wns [format %.1f [sta::worst_slack -max]] ps, tns [format %.1f [sta::total_negative_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"

# route in detail
detailed_route -output_drc $build/reports/route_drc.rpt -verbose 0

# repair on extracted wires
if {$route_hook ne ""} {
  source $route_hook
}

# save the routed design
write_db $build/routed.odb
puts "route: done"
