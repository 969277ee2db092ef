# Register file margins

# keep the thread count of the command line, which the settings raise
set session_threads [ord::thread_count]
source [file dirname [info script]]/attribution_slice/settings.tcl
set_thread_count $session_threads
set mode $::env(MODE)
set corner $::env(CORNER)
set margins_dir $::env(REGISTER_FILES_DIR)
set slice_odb $::env(SLICE_ODB)
set slice_spef $::env(SLICE_SPEF_DIR)/$corner.spef
set slice_sdc constraints/attribution_slice/$mode.sdc
file mkdir $margins_dir

# check the inputs
foreach file [concat [corner_libraries $corner] $slice_odb $slice_spef $slice_sdc] {
  if {![file readable $file]} {
    puts "register-files: missing input $file"
    exit 1
  }
}
puts "register-files: $mode at $corner"

# time the slice as its sign-off run does
read_libraries $corner
read_db $slice_odb
set ::clock_tree_built 1
read_sdc $slice_sdc
set_propagated_clock [all_clocks]
read_spef $slice_spef

# find the register files
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $macro_masters} {
    lappend macros [get_cells [$inst getName]]
  }
}
if {[llength $macros] != 9} {
  puts "register-files: [llength $macros] register files found, 9 expected"
  exit 1
}

# Take the worst path launched at a register file and the worst check at
# one, late at SS and early at FF. A missing path stops the session.
set delay [expr {$corner eq "SS" ? "max" : "min"}]
set lines {}
foreach {side option} {from -from to -to} {
  set ends [find_timing_paths $option $macros -path_delay $delay -group_path_count 1]
  if {![llength $ends]} {
    puts "register-files: no $delay path $side a register file"
    exit 1
  }
  set end [lindex $ends 0]
  set slack [get_property $end slack]
  set start [get_full_name [get_property $end startpoint]]
  set stop [get_full_name [get_property $end endpoint]]
  lappend lines [list $mode $corner $delay $side [format %.2f $slack] $start $stop]
  puts "register-files: $delay $side the register files [format %.1f $slack] ps, $start to $stop"
}

# write the table under a temporary name until it is whole
set path $margins_dir/${mode}_$corner.tsv
set file [open $path.new w]
foreach line $lines {
  puts $file [join $line \t]
}
close $file
file rename -force $path.new $path
