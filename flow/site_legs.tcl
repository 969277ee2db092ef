# Slice site legs

# keep the thread count of the command line, which the settings raise
set session_threads [ord::thread_count]
set level $::env(SITE_LEGS_LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set legs_dir $::env(SITE_LEGS_DIR)
file mkdir $legs_dir

# Stop the session on a missing input, so that no table is made without it.
proc require {files} {
  foreach file $files {
    if {![file readable $file]} {
      puts "site-legs: missing input $file"
      exit 1
    }
  }
}

# Return an arrival or slew of a pin in ps, the worse of rise and fall.
proc pin_time {pin property delay} {
  set values [list [get_property $pin ${property}_${delay}_rise] [get_property $pin ${property}_${delay}_fall]]
  if {$delay eq "max"} {
    return [tcl::mathfunc::max {*}$values]
  }
  return [tcl::mathfunc::min {*}$values]
}

# Return the wire delay in ps from a driver pin to a load pin, the worse of
# rise and fall.
proc wire_time {driver load delay} {
  set values {}
  foreach edge {rise fall} {
    lappend values [expr {[get_property $load arrival_${delay}_$edge] - [get_property $driver arrival_${delay}_$edge]}]
  }
  if {$delay eq "max"} {
    return [tcl::mathfunc::max {*}$values]
  }
  return [tcl::mathfunc::min {*}$values]
}

# Write the lines of a table file, under a temporary name until it is whole.
proc write_lines {path lines} {
  set file [open $path.new w]
  foreach line $lines {
    puts $file [join $line \t]
  }
  close $file
  file rename -force $path.new $path
}

if {$level eq "slice"} {
  source [file dirname [info script]]/attribution_slice/settings.tcl
  set_thread_count $session_threads
  set slice_odb $::env(SLICE_ODB)
  set slice_spef $::env(SLICE_SPEF_DIR)/$corner.spef
  set slice_sdc constraints/attribution_slice/$mode.sdc
  require [concat [corner_libraries $corner] $slice_odb $slice_spef $slice_sdc]
  puts "site-legs: slice, $mode at $corner"

  read_libraries $corner
  read_db $slice_odb
  read_spef $slice_spef

  # Leave out the driver of the constraints on the clock pin, so that the
  # insertion delay counts from the pin, where the top's tree ends.
  set ::clock_tree_built 1
  set ::sdc_no_drivers 1
  read_sdc $slice_sdc
  set_propagated_clock [all_clocks]
  read_spef $slice_spef

  # tabulate the mean register clock arrival against the slew at the pin
  set lines {}
  foreach slew {0 10 20 30 40 50 60 80 100 150} {
    set_input_transition $slew [get_ports $clock_port]
    set insertion [mean_clock_arrival $clock_port]
    lappend lines [list insertion $slew [format %.2f $insertion]]
    puts "site-legs: slew $slew ps, insertion [format %.1f $insertion] ps"
  }
  write_lines $legs_dir/slice_${mode}_$corner.tsv $lines
  exit 0
}

source [file dirname [info script]]/restharrow_hat/settings.tcl
set_thread_count $session_threads
set top_odb $::env(TOP_ODB)
set top_spef $::env(TOP_SPEF_DIR)/$corner.spef
set top_sdc constraints/$design/$mode.sdc
require [concat [corner_libraries $corner] $top_odb $top_spef $top_sdc]
puts "site-legs: top, $mode at $corner"

# read the corner's views, the routed top and its parasitics
foreach lib [corner_libraries $corner] {
  read_liberty $lib
}
read_db $top_odb
read_spef $top_spef

# Read the parasitics again once the constraints are in, because the timer
# keeps the nets that it reduced for the clock arrivals of the port budgets.
set ::clock_tree_built 1
read_sdc $top_sdc
set_propagated_clock [all_clocks]
read_spef $top_spef

with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  puts "site-legs: no count of unannotated drivers"
  exit 1
}
puts "site-legs: $unannotated drivers without parasitics"

# clock at each slice pin and the mean arrival at the top's own registers
set lines [list [list top_mean [format %.2f [mean_clock_arrival $slice_clock_pin]]]]
foreach name [lsort [dict keys $slice_sites]] {
  lassign [dict get $slice_sites $name] column side tier orient
  set pin [get_pins $name/$slice_clock_pin]
  lappend lines [list clock $name $column $side $tier $orient \
    [format %.2f [get_property $pin arrival_min_rise]] [format %.2f [get_property $pin arrival_max_rise]] \
    [format %.2f [get_property $pin slew_max_rise]]]
}

# Find the worst register paths between the two clocks, which bound the
# skew that their pins may have.
foreach {from to} {clk s_axi_aclk s_axi_aclk clk} {
  foreach delay {max min} {
    set ends [find_timing_paths -from [all_registers -clock [get_clocks $from] -clock_pins] \
      -to [all_registers -clock [get_clocks $to] -data_pins] -path_delay $delay]
    if {![llength $ends]} {
      lappend lines [list crossing $from $to $delay none]
      continue
    }
    set end [lindex $ends 0]
    lappend lines [list crossing $from $to $delay [format %.2f [get_property $end slack]] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
}

# Measure every signal pin of every slice, late and early. An input gets
# its arrival. An output gets the time from the pin to the top's register
# and the capture time at that register without the uncertainty, which
# the slice's budget already holds.
set skipped [list $slice_clock_pin $supply_net $ground_net]
set timed 0
set untimed 0
foreach name [lsort [dict keys $slice_sites]] {
  puts "site-legs: legs of $name"
  foreach pin [get_pins $name/*] {
    set port [get_property $pin lib_pin_name]
    if {$port in $skipped} { continue }
    set direction [get_property $pin direction]
    set net [get_nets -of_objects $pin]
    set drivers [concat [get_pins -quiet -of_objects $net -filter "direction == output"] \
      [get_ports -quiet -of_objects $net -filter "direction == input"]]
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
      [get_ports -quiet -of_objects $net -filter "direction == output"]]
    foreach delay {max min} {
      set ends [find_timing_paths -through $pin -path_delay $delay]
      if {![llength $ends] || [llength $drivers] != 1} {
        lappend lines [list leg $name $port $direction $delay untimed [get_full_name $net]]
        incr untimed
        continue
      }
      set end [lindex $ends 0]
      set driver [lindex $drivers 0]
      set slew [pin_time $pin slew $delay]
      if {$direction eq "input"} {
        set arrival [pin_time $pin arrival $delay]
        set wire [wire_time $driver $pin $delay]
        lappend lines [list leg $name $port input $delay timed \
          [format %.2f $arrival] {} [format %.2f $wire] [format %.2f $slew] \
          [get_full_name $driver] [get_full_name [get_property $end startpoint]]]
      } else {
        set points [get_property $end points]
        set start [lsearch -exact [lmap point $points {get_full_name [get_property $point pin]}] [get_full_name $pin]]
        if {$start < 0 || $start == [llength $points] - 1} {
          puts "site-legs: the path through [get_full_name $pin] does not leave it"
          exit 1
        }
        set reach [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points $start] arrival]}]
        set edge [sta::time_sta_ui [$end target_clk_time]]
        set capture [sta::time_sta_ui [$end target_clk_arrival]]
        set check [sta::time_sta_ui [$end margin]]
        set pessimism [sta::time_sta_ui [$end check_crpr]]
        if {$delay eq "max"} {
          set capture [expr {$capture - $edge - $check + $pessimism}]
        } else {
          set capture [expr {$capture - $edge + $check + $pessimism}]
        }
        set wires [lmap load $loads {wire_time $pin $load $delay}]
        set wire [expr {$delay eq "max" ? [tcl::mathfunc::max {*}$wires] : [tcl::mathfunc::min {*}$wires]}]
        lappend lines [list leg $name $port output $delay timed \
          [format %.2f $reach] [format %.2f $capture] [format %.2f $wire] [format %.2f $slew] \
          [get_full_name [get_property [lindex $points $start+1] pin]] [get_full_name [get_property $end endpoint]]]
      }
      incr timed
    }
  }
}
puts "site-legs: $timed timed and $untimed untimed pin checks"
write_lines $legs_dir/top_${mode}_$corner.tsv $lines
