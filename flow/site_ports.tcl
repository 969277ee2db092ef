# Slice pin slacks

# The slice's settings pin eight threads with the layout tool's command,
# so keep the count of the command line instead.
set session_threads [sta::thread_count]
interp alias {} set_thread_count {} sta::set_thread_count
source [file dirname [info script]]/attribution_slice/settings.tcl
sta::set_thread_count $session_threads

set mode $::env(MODE)
set corner $::env(CORNER)
set legs_dir $::env(SITE_LEGS_DIR)
set slice_netlist $::env(SLICE_FINAL)
set slice_spef $::env(SLICE_SPEF_DIR)/$corner.spef
set slice_sdc constraints/attribution_slice/$mode.sdc
# Each session writes its own copies, since the sessions of one corner run
# side by side.
set liberty_dir $legs_dir/liberty_${mode}_$corner
file mkdir $liberty_dir

# check the inputs
foreach file [concat [corner_libraries $corner] $slice_netlist $slice_spef $slice_sdc] {
  if {![file readable $file]} {
    puts "site-legs: missing input $file"
    exit 1
  }
}
puts "site-legs: slice pins, $mode at $corner"

# A clock gate whose scan enable is held at 1 passes no rising edge in this
# timer, as the arc to its gated clock holds only when the gate is enabled.
# Read the sequential cells with that condition off, as sign-off does.
set gate_condition {when : "(ENA) + (!ENA * SE)";}
foreach lib [corner_libraries $corner] {
  if {![string match *_SEQ_* [file tail $lib]]} {
    read_liberty $lib
    continue
  }
  set copy $liberty_dir/[file tail $lib]
  set source [open $lib]
  set target [open $copy w]
  set group {}
  set type {}
  set removed 0
  while {[gets $source line] >= 0} {
    if {[regexp {^\s*(\w+)\s*\(.*\)\s*\{} $line -> group]} {
      set type {}
    }
    regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type
    if {$group eq "timing" && [string match combinational* $type] && [string trim $line] eq $gate_condition} {
      incr removed
      continue
    }
    puts $target $line
  }
  close $source
  close $target
  if {!$removed} {
    puts "site-legs: no clock gate condition in $lib"
    exit 1
  }
  read_liberty $copy
}

# the slice's routed netlist and its sign-off parasitics
read_verilog $slice_netlist
link_design $design
read_spef $slice_spef

# Read the parasitics again once the constraints are in, because the timer
# keeps the nets that it reduced for the clock arrivals of the budgets.
set ::clock_tree_built 1
read_sdc $slice_sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_spef $slice_spef

# Record each port's slack against the budgets of the constraints, and the
# digest of the files that set them, so that the tables use the same ones.
set digest [lindex [exec sha256sum constraints/attribution_slice/boundary.sdc $slice_sdc | sha256sum] 0]
set lines [list [list constraints $digest]]
set timed 0
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  foreach delay {max min} {
    if {$direction eq "input"} {
      set ends [find_timing_paths -from $port -path_delay $delay]
    } else {
      set ends [find_timing_paths -to $port -path_delay $delay]
    }
    if {![llength $ends]} {
      lappend lines [list port $name $direction $delay untimed]
      continue
    }
    set end [lindex $ends 0]
    lappend lines [list port $name $direction $delay timed [format %.2f [get_property $end slack]] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    incr timed
  }
}
puts "site-legs: $timed timed pin checks of [expr {[llength $lines] - 1}]"
set file [open $legs_dir/ports_${mode}_$corner.tsv.new w]
foreach line $lines {
  puts $file [join $line \t]
}
close $file
file rename -force $legs_dir/ports_${mode}_$corner.tsv.new $legs_dir/ports_${mode}_$corner.tsv
exit 0
