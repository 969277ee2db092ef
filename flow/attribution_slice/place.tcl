# Attribution slice placement
source flow/attribution_slice/settings.tcl
set_thread_count $threads

read_libraries $corner
read_db $build/scan.odb
read_sdc constraints/$design/func.sdc
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# place, driven by timing
global_placement -timing_driven -density $place_density

# Buffer the ports. buffer_ports passes over scan_en, which the mode holds
# constant, so it gets its buffer by hand.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
insert_buffer -buffer_cell $port_buffer -net $scan_enable_port -buffer_name scan_enable_buffer -net_name scan_enable_tree

# Free scan_en for the repair, which leaves constant nets alone, so that the
# enable gets a buffer tree; the mode holds it again for timing.
unset_case_analysis [get_ports $scan_enable_port]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports $scan_enable_port]

# legalize, and time before the setup repair
detailed_placement
estimate_parasitics -placement
file mkdir $build/reports
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $build/reports/place_paths_unrepaired.txt
puts "place: before timing repair, wns [format %.1f [sta::worst_slack -max]] ps, tns [format %.1f [sta::total_negative_slack -max]] ps"

# repair setup against the ideal clock
repair_timing -setup
detailed_placement
check_placement -verbose

# report timing at the slow corner
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $build/reports/place_paths.txt
report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $build/reports/place_ends.txt
report_design_area
puts "place: wns [format %.1f [sta::worst_slack -max]] ps, tns [format %.1f [sta::total_negative_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"

# count cells, thresholds and utilization
set block [ord::get_db_block]
set cells 0
set super 0
set area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr super
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core [[$block getCoreArea] area]
set macro_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $box}]
  } elseif {[string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + $box}]
  }
}
set core_um2 [expr {double($core) / $dbu / $dbu}]
puts "place: $cells cells, [format %.1f $area] um2, SLVT [format %.1f [expr {100.0 * $super / $cells}]]% of cells"
puts "place: utilization [format %.1f [expr {100.0 * ($area + $tap_area + $macro_area) / $core_um2}]]% of [format %.1f $core_um2] um2"

# save the checkpoint
write_db $build/placed.odb
write_def $build/placed.def
puts "place: done"
