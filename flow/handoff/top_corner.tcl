# Top level timing view and parasitics

# keep the thread count of the command line, which the top's settings raise
set session_threads [ord::thread_count]
source flow/restharrow_hat/settings.tcl
set_thread_count $session_threads

set corner $::env(CORNER)
set handoff $::env(HANDOFF_DIR)
puts "handoff: top view at $corner"

# read the routed top and the views of one corner
foreach lib [corner_libraries $corner] {
  read_liberty $lib
}
read_db $::env(TOP_DATABASE)

# The database holds the slice abstract that the top was placed with, so
# check that its size and pins are those of the handed-over abstract.
set file [open $slice_lef]
set abstract [read $file]
close $file
set master [[ord::get_db] findMaster $slice_master]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
if {![regexp {SIZE (\S+) BY (\S+) ;} $abstract -> lef_width lef_height]} {
  puts "handoff: FAIL no SIZE in $slice_lef"
  exit 1
}
set lef_pins [lsort [lmap {line name} [regexp -all -inline -line {^  PIN (\S+)$} $abstract] {set name}]]
set db_pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
if {abs($lef_width * $dbu - [$master getWidth]) > 0.5 || abs($lef_height * $dbu - [$master getHeight]) > 0.5 || $lef_pins ne $db_pins} {
  puts "handoff: FAIL the slice in the database differs from $slice_lef"
  exit 1
}
puts "handoff: slice abstract $lef_width x $lef_height um with [llength $lef_pins] pins, as in the database"

# Leave out the port drivers, as the model's arcs would hold that of the
# clock ports.
set ::sdc_no_drivers 1
set ::clock_tree_built 1
read_sdc constraints/$design/func.sdc
set_propagated_clock [all_clocks]

# extract the routed top
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $handoff/spef/${design}_$corner.spef
read_spef $handoff/spef/${design}_$corner.spef
report_parasitic_annotation

# write the model of the top
write_timing_model -library_name ${design}_$corner -cell_name $design $handoff/lib/${design}_$corner.lib
puts "handoff: $handoff/lib/${design}_$corner.lib"
