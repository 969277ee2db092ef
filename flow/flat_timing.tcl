# Flat timing of the assembled design

# The top's settings pin eight threads with the layout tool's command, so
# keep the count of the command line instead.
set session_threads [sta::thread_count]
interp alias {} set_thread_count {} sta::set_thread_count
source [file dirname [info script]]/restharrow_hat/settings.tcl
sta::set_thread_count $session_threads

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
puts "flat: $mode at $corner on $session_threads threads"

# In this timer a clock gate whose scan enable is held at 1, as in the
# shift mode, passes no rising edge, because the arc from its clock to its
# gated clock holds only when the gate is enabled, and every register
# behind the gate goes untimed. Read the sequential cells with that
# condition taken off the arcs to the gated clock, as the sign-off runs do.
set gate_condition {when : "(ENA) + (!ENA * SE)";}
file mkdir $session_dir/liberty
set timing_libs {}
foreach lib $corner_libs {
  if {![string match *_SEQ_* [file tail $lib]]} {
    lappend timing_libs $lib
    continue
  }
  set copy $session_dir/liberty/[file tail $lib]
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
    puts "flat: no clock gate condition in $lib"
    exit 1
  }
  puts "flat: [file tail $lib] read with $removed clock gate conditions off"
  lappend timing_libs $copy
}

# read the corner's cells and the register files
foreach lib [concat $timing_libs $macro_libs] {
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
set slice_names [lmap slice $slices { get_full_name $slice }]
puts "flat: [llength $slices] instances of $slice_master"

# Read the top's parasitics before the constraints, which measure the
# clock arrival at its registers, and every level's after them, because the
# timer keeps the reduced nets that it built for those arrivals, and the
# loads that the SDC sets later would not reach them.
read_spef $top_spef
puts "flat: parasitics of the top read"

# find the first cells of each slice's clock tree
set slice_roots {}
foreach name $slice_names {
  set roots [get_cells -quiet -of_objects [get_pins -quiet -of_objects [get_nets -quiet $name/$slice_clock_pin] \
    -filter "direction == input"]]
  if {![llength $roots]} {
    puts "flat: no cell on the clock pin of $name"
    exit 1
  }
  lappend slice_roots {*}$roots
}

# Cut the clock into the slices while the SDC is read, so that its port
# budgets count from the mean clock arrival at the top's own registers, as
# in the top's sign-off run, where the slices are timing views.
set_disable_timing $slice_roots
set ::clock_tree_built 1
read_sdc $sdc_file
unset_disable_timing $slice_roots
puts "flat: constraints read with the clock cut at [llength $slice_roots] slice tree roots"

# constrain the mode with the tree built
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $top_spef
foreach name $slice_names {
  read_spef -path $name $slice_spef
}
puts "flat: parasitics of the top and of [llength $slice_names] slices read"

# Return what a report prints.
proc capture {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error $message
  }
  return $text
}

# find the reference pin of each clock's port budgets
write_sdc -no_timestamp $session_dir/constraints.sdc
set references {}
set file [open $session_dir/constraints.sdc]
while {[gets $file line] >= 0} {
  if {[regexp {^set_(input|output)_delay .* -clock \[get_clocks \{?([^\}\] ]+)\}?\] .*-reference_pin \[get_pins \{?([^\}]+?)\}?\] } \
         $line -> direction clock pin]} {
    dict set references $clock $pin 1
  }
}
close $file
set figures [dict create]
foreach clock [lsort [dict keys $references]] {
  set pins [dict keys [dict get $references $clock]]
  if {[llength $pins] != 1} {
    puts "flat: [llength $pins] reference pins on $clock: $pins"
    exit 1
  }
  set pin [lindex $pins 0]
  set text [capture { report_arrival -digits 2 [get_pins $pin] }]
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
    puts "flat: no clock arrival at the reference pin $pin"
    exit 1
  }
  dict set figures reference_pin_$clock $pin
  dict set figures reference_early_$clock $early
  dict set figures reference_late_$clock $late
  puts "flat: $clock port budgets from $pin, clock arrival $early to $late ps"
}
if {![dict exists $figures reference_pin_clk]} {
  puts "flat: no port budget of clk has a reference pin"
  exit 1
}

# count the drivers without parasitics
set annotation [capture { report_parasitic_annotation -report_unannotated }]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  puts "flat: no count of unannotated drivers"
  exit 1
}

# Sort each driver without parasitics by its cause. A driver with no net,
# or whose net reaches no load, has no wire, so the extraction writes no
# net for it. A driver with loads has lost its parasitics.
set section none
set causes {unconnected 0 unloaded 0 loaded 0 partial 0}
set traced [open $session_dir/unannotated.txt w]
foreach line [split $annotation \n] {
  if {[string match "Found * partially unannotated drivers*" $line]} {
    set section partial
    continue
  } elseif {[string match "Found * unannotated drivers*" $line]} {
    set section whole
    continue
  }
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$section eq "none" || [llength $pin] != 1} {
    puts "flat: cannot read '$line' of the annotation report"
    exit 1
  }
  set level top
  if {[lindex [split $name /] 0] in $slice_names} {
    set level [lindex [split $name /] 0]
  }
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "NULL"} {
    set net {}
  }
  set loads 0
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        incr loads
      }
    }
    $edges finish
  }
  if {$section eq "partial"} {
    set cause partial
  } elseif {$net eq ""} {
    set cause unconnected
  } elseif {$loads == 0} {
    set cause unloaded
  } else {
    set cause loaded
  }
  dict incr causes $cause
  set net_name [expr {$net eq "" ? "---" : [get_full_name $net]}]
  puts $traced "$level $cause $cell $name $net_name"
}
close $traced
set listed [expr {[tcl::mathop::+ {*}[dict values $causes]]}]
if {$listed != $unannotated + $partial} {
  puts "flat: the annotation report lists $listed drivers and counts [expr {$unannotated + $partial}]"
  exit 1
}
dict set figures unannotated_drivers $unannotated
dict set figures partially_annotated_drivers $partial
foreach cause {unconnected unloaded loaded} {
  dict set figures unannotated_$cause [dict get $causes $cause]
}
puts "flat: $unannotated drivers without parasitics: [dict get $causes unconnected] unconnected,\
  [dict get $causes unloaded] without a load, [dict get $causes loaded] with loads; $partial partly annotated"

# collect the slack of the design
dict set figures setup_worst_slack [format %.1f [worst_slack -max]]
dict set figures setup_total_negative_slack [format %.1f [total_negative_slack -max]]
dict set figures hold_worst_slack [format %.1f [worst_slack -min]]
dict set figures hold_total_negative_slack [format %.1f [total_negative_slack -min]]
dict set figures slice_instances [llength $slices]

# report the worst paths of the design
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $session_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $session_dir/hold_paths.rpt

# Write the report of one path end.
proc report_end {end file} {
  sta::set_report_path_format full_clock_expanded
  sta::set_report_path_fields 0 0 0 1 1 1 0 0
  sta::set_report_path_digits 1
  sta::redirect_file_begin $file
  sta::report_path_ends [list $end]
  sta::redirect_file_end
}

# Groups are named by where their paths start and end. Each query below
# starts at one place and returns the worst path from there to every
# endpoint that it reaches, so the endpoints give each group's worst path
# exactly, and no path hides behind another.
set group_names [list input_ports output_ports spine top_to_slice slice_to_top slice_to_slice]
foreach name $slice_names {
  lappend group_names inside_$name
}
set endpoint_limit 2000000
file mkdir $session_dir/groups

# Return the group of a path from a start to an endpoint.
proc group_of {start endpoint} {
  global slice_names
  set level [lindex [split $endpoint /] 0]
  if {![string match */* $endpoint]} {
    set level output
  } elseif {$level ni $slice_names} {
    set level top
  }
  if {$start eq "input"} {
    return input_ports
  } elseif {$level eq "output"} {
    return [expr {$start eq "any" ? "output_ports" : ""}]
  } elseif {$start eq "top"} {
    return [expr {$level eq "top" ? "spine" : "top_to_slice"}]
  } elseif {$level eq "top"} {
    return slice_to_top
  } elseif {$level eq $start} {
    return inside_$start
  }
  return slice_to_slice
}

# Time one start, and keep each group's worst path and its failing
# endpoints. Paths to the outputs belong to the query that ends there.
proc time_start {start side filters} {
  global worst failing endpoint_limit session_dir
  set delay [expr {$side eq "setup" ? "max" : "min"}]
  set begin [clock milliseconds]
  set ends [find_timing_paths {*}$filters -path_delay $delay -group_path_count $endpoint_limit \
    -endpoint_path_count 1 -sort_by_slack]
  if {[llength $ends] >= $endpoint_limit} {
    puts "flat: more than $endpoint_limit endpoints from $start"
    exit 1
  }
  set best {}
  foreach end $ends {
    set slack [get_property $end slack]
    set endpoint [get_full_name [get_property $end endpoint]]
    set group [group_of $start $endpoint]
    if {$group eq ""} {
      continue
    }
    if {$slack < 0} {
      dict set failing $group,$side $endpoint 1
    }
    if {![dict exists $best $group] || $slack < [get_property [dict get $best $group] slack]} {
      dict set best $group $end
    }
  }
  dict for {group end} $best {
    set slack [get_property $end slack]
    if {[dict exists $worst $group,$side] && [lindex [dict get $worst $group,$side] 0] <= $slack} {
      continue
    }
    dict set worst $group,$side [list $slack [get_full_name [get_property $end startpoint]] \
      [get_full_name [get_property $end endpoint]]]
    report_end $end $session_dir/groups/${group}_$side.rpt
  }
  puts "flat: $side from $start, [llength $ends] endpoints ([expr {([clock milliseconds] - $begin) / 1000}] s)"
}

# Time the outputs first, while the arrivals of the whole design are
# valid, since a query with a start searches again.
set worst {}
set failing {}
foreach side {setup hold} {
  time_start any $side [list -to [all_outputs]]
}

# time the inputs, the spine and each slice as starts
set top_cells [get_cells -filter "ref_name != $slice_master" *]
foreach side {setup hold} {
  time_start input $side [list -from [all_inputs -no_clocks]]
  time_start top $side [list -from $top_cells]
  foreach name $slice_names {
    time_start $name $side [list -from [get_cells $name/*]]
  }
}

# write the worst path of every group
foreach group $group_names {
  foreach side {setup hold} {
    if {![dict exists $worst $group,$side]} {
      dict set figures group_${group}_${side} none
      puts "flat: $group $side no path"
      continue
    }
    lassign [dict get $worst $group,$side] slack from to
    set count [expr {[dict exists $failing $group,$side] ? [dict size [dict get $failing $group,$side]] : 0}]
    dict set figures group_${group}_${side} "[format %.1f $slack] $count $from $to"
    puts "flat: $group $side [format %.1f $slack] ps at $to, $count failing endpoints"
  }
}
dict set figures groups $group_names

# write the clock arrival at every register clock pin
set arrivals [open $session_dir/arrivals.txt w]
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
    if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_names} {
      set kind macro
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e6 || abs($late) > 1e6} {
      set early ---
      set late ---
    }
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
puts "flat: setup [dict get $figures setup_worst_slack] ps, hold [dict get $figures hold_worst_slack] ps"
