# Flat timing of the assembled design

# keep the thread count of the command line, which the top's settings raise
set session_threads [ord::thread_count]
source [file dirname [info script]]/restharrow_hat/settings.tcl
set_thread_count $session_threads

set mode $::env(MODE)
set corner $::env(CORNER)
set session_dir $::env(FLAT_SESSION_DIR)
set slice_netlist $::env(SLICE_FINAL)
set slice_spef $::env(SLICE_SPEF_DIR)/$corner.spef
set top_spef $::env(TOP_SPEF_DIR)/$corner.spef
file mkdir $session_dir

# check the inputs
set corner_libs [string map [list _SS_ _${corner}_] $cell_libs]
foreach file [concat $corner_libs $macro_libs $slice_netlist $netlist $top_spef $slice_spef $sdc_file] {
  if {![file readable $file]} {
    puts "flat: missing input $file"
    exit 1
  }
}
puts "flat: $mode at $corner"

# read the corner's cells and the register files
foreach lib [concat $corner_libs $macro_libs] {
  read_liberty $lib
}

# link the top over the slice netlist
read_verilog $slice_netlist
read_verilog $netlist
link_design $design
set slices [get_cells -filter "ref_name == $slice_master" *]
if {![llength $slices]} {
  puts "flat: no instance of $slice_master in $netlist"
  exit 1
}
puts "flat: [llength $slices] instances of $slice_master"

# Read the parasitics again once the constraints are in, because the timer
# keeps the reduced nets that it built for the clock arrivals of the port
# budgets, and the loads that the SDC sets later would not reach them.
proc read_parasitics {} {
  global top_spef slice_spef slices
  read_spef $top_spef
  foreach slice $slices {
    read_spef -path [get_full_name $slice] $slice_spef
  }
}
read_parasitics

# constrain the mode with the tree built
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_parasitics

# count drivers without parasitics
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  puts "flat: no count of unannotated drivers"
  exit 1
}

# collect the slack of the design
set figures [dict create \
  setup_worst_slack [format %.1f [worst_slack -max]] \
  setup_total_negative_slack [format %.1f [total_negative_slack -max]] \
  hold_worst_slack [format %.1f [worst_slack -min]] \
  hold_total_negative_slack [format %.1f [total_negative_slack -min]] \
  unannotated_drivers $unannotated \
  slice_instances [llength $slices]]

# report the worst paths of the design
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $session_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $session_dir/hold_paths.rpt

# report the worst paths across the slice boundary
set boundary [get_pins -of_objects $slices -filter "direction != internal"]
foreach {side delay} {setup max hold min} {
  set ends [find_timing_paths -through $boundary -path_delay $delay -group_path_count 20 -sort_by_slack]
  if {![llength $ends]} {
    puts "flat: no $side path crosses the slice boundary"
    exit 1
  }
  set worst [lindex $ends 0]
  dict set figures boundary_${side}_worst_slack [format %.1f [get_property $worst slack]]
  dict set figures boundary_${side}_startpoint [get_full_name [get_property $worst startpoint]]
  dict set figures boundary_${side}_endpoint [get_full_name [get_property $worst endpoint]]
  report_checks -through $boundary -path_delay $delay -group_path_count 20 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $session_dir/boundary_${side}_paths.rpt
}

# write the clock arrival at every register clock pin
set arrivals [open $session_dir/arrivals.txt w]
set slice_names [lmap slice $slices { get_full_name $slice }]
set macro_names [lmap lib $macro_libs { file rootname [file tail $lib] }]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set pins [all_registers -rise_clock $clock -edge_triggered -clock_pins]
  foreach pin $pins {
    set pin_name [get_full_name $pin]
    set level top
    set prefix [lindex [split $pin_name /] 0]
    if {$prefix in $slice_names} {
      set level $prefix
    }
    set kind flop
    if {[get_property [get_property $pin instance] ref_name] in $macro_names} {
      set kind macro
    }
    with_output_to_variable text { report_arrival -digits 2 $pin }
    set early ---
    set late ---
    regexp "\\($name \\^\\) r (\\S+):(\\S+)" $text -> early late
    puts $arrivals "$name $level $kind $early $late $pin_name"
  }
  dict set figures register_clock_pins_$name [llength $pins]
  puts "flat: [llength $pins] register clock pins on $name"
}
close $arrivals

# write the figures last, so that a broken session leaves none
set summary [open $session_dir/figures.txt w]
puts $summary "mode $mode"
puts $summary "corner $corner"
dict for {key value} $figures {
  puts $summary "$key $value"
}
close $summary
puts "flat: setup [dict get $figures setup_worst_slack] ps, hold [dict get $figures hold_worst_slack] ps,\
  boundary setup [dict get $figures boundary_setup_worst_slack] ps, hold [dict get $figures boundary_hold_worst_slack] ps"
