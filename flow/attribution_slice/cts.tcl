# Attribution slice clock tree
source flow/attribution_slice/settings.tcl
source flow/clock_tree.tcl
set_thread_count $threads

read_db $build/stitched.odb
read_scenes
set block [ord::get_db_block]
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Estimate clock wires on the layer that the tree is routed on, since the
# platform's clock value is that of the lowest layers.
set_wire_rc -clock -layer $clock_wire_layer

# Take the register files off the net while the tree is built, so that
# the tree does not balance them on a branch of their own.
set macro_pins [detach_macro_clocks $clock_port $macro_clock_pins]
puts "cts: [llength $macro_pins] register file clock pins detached"

# build the tree
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew
set_propagated_clock [all_clocks]

# Stitch the chains again leaf by leaf, now that the leaves are known,
# before the hold repair pads every link between two leaves.
source flow/scan_chains.tcl
restitch_by_leaf $build/scan_chains.txt {}

# Give each register file a clock buffer beside the nearest leaf of the
# register tree, and legalize it.
attach_macro_clocks $clock_port $macro_pins $clock_macro_buffer
detailed_placement

# read the constraints against the tree
read_modes
estimate_parasitics -placement
report_clock_skew -digits 1
puts "cts: before repair, wns [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"

# repair setup, then hold in both modes at both corners
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# report
estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $build/reports/cts_paths.txt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > $build/reports/cts_hold_paths.txt
puts "cts: wns [format %.1f [sta::worst_slack -max]] ps, tns [format %.1f [sta::total_negative_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"
report_cell_usage

# save the checkpoint
write_db $build/cts.odb
puts "cts: done"
