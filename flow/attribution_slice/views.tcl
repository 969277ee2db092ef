# Attribution slice views for the top level
source flow/attribution_slice/settings.tcl
set_thread_count $threads

# One corner a session: with several loaded, every timing view would get
# the slow corner's clock-to-output.
read_libraries $corner
read_db $build/final.odb
file mkdir $build/views

if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$design.lef
  puts "views: $build/views/$design.lef"
} else {
  # Leave out the port drivers, as the view's arcs would hold that of the
  # clock port.
  set ::sdc_no_drivers 1
  set ::clock_tree_built 1
  read_sdc constraints/$design/func.sdc
  set_propagated_clock [all_clocks]
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/views/${design}_$corner.spef
read_spef $build/views/${design}_$corner.spef
  write_timing_model -library_name ${design}_$corner -cell_name $design $build/views/${design}_$corner.lib
  puts "views: $build/views/${design}_$corner.lib"

  # Tabulate the mean register clock arrival behind the clock pin against
  # the slew there. The view's clock tree arcs give the earliest and the
  # latest register, and the top balances each slice by this mean.
  set table [open $build/views/${design}_$corner.insertion.new w]
  foreach slew {0 10 20 30 40 50 60 80 100 150 200 300} {
    set_input_transition $slew [get_ports $clock_port]
    set insertion [mean_clock_arrival $clock_port]
    puts $table "insertion\t$slew\t[format %.2f $insertion]"
    puts "views: slew $slew ps, mean insertion [format %.1f $insertion] ps"
  }
  close $table
  file rename -force $build/views/${design}_$corner.insertion.new $build/views/${design}_$corner.insertion
}
