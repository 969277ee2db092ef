# Placed cells by function

# inputs
set level $::env(CELL_LEVEL)
set database $::env(CELL_DATABASE)
set parasitics $::env(CELL_PARASITICS)
set synthesized_netlist $::env(CELL_NETLIST)
set report_file $::env(CELL_REPORT)
foreach file [list flow/$level/settings.tcl $database $parasitics $synthesized_netlist] {
  if {![file readable $file]} {
    puts "cells: missing input $file"
    exit 1
  }
}

# keep the thread count of the command line, which the settings raise
set session_threads [ord::thread_count]
source flow/$level/settings.tcl
set_thread_count $session_threads

# read the design and time both modes at both corners on its parasitics
read_db $database
read_scenes
read_modes
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $parasitics
set block [ord::get_db_block]
puts "cells: $level, [llength [$block getInsts]] instances in $database"

# Read the instance names of the synthesized netlist. Later steps keep a
# cell's name when they size or swap it, so a name from synthesis marks
# the cell as synthesized, and the flow's DEF names escape the brackets.
set synthesized [dict create]
set synthesized_macros 0
set file [open $synthesized_netlist]
while {[gets $file line] >= 0} {
  if {![regexp {^\s+([A-Za-z]\S*)\s+(\S+)\s+\($} $line -> cell name]} {
    continue
  }
  if {[string index $name 0] eq "\\"} {
    set name [string range $name 1 end]
  }
  dict set synthesized [string map {[ \\[ ] \\]} $name] $cell
  if {[regexp {^(fakeregfile_|attribution_slice$)} $cell]} {
    incr synthesized_macros
  }
}
close $file
set synthesized_cells [expr {[dict size $synthesized] - $synthesized_macros}]
if {$synthesized_cells == 0} {
  puts "cells: no cell found in $synthesized_netlist"
  exit 1
}
puts "cells: synthesized netlist holds $synthesized_cells cells and $synthesized_macros blocks"

# Name patterns of the cells that the flow and the repairs insert, first
# match taken, with their class and the step that inserts them.
set inserted {
  clkbuf_*                clock    {clock tree synthesis}
  macro_clock_buffer_*    clock    {register file clock buffers, clock tree stage}
  u_slice_*_clock_buffer  clock    {outer slice clock buffers, clock tree stage}
  *_clock_delay_*         clock    {clock delay buffers, clock tree stage}
  hold*                   hold     {hold repair}
  input*                  port     {port buffering, placement stage}
  output*                 port     {port buffering, placement stage}
  port_buffer_*           port     {port buffers, placement stage}
  scan_*_in_buffer        port     {scan input buffers, stitching}
  scan_enable_buffer*     port     {scan enable buffer, placement stage}
  u_slice_*_scan_enable_buffer repeater {scan enable buffers of the slice pins, placement stage}
  scan_enable_region_*    repeater {scan enable region buffers, placement stage}
  scan_enable_cluster_*   repeater {scan enable cluster buffers, placement stage}
  far_repeater_*          repeater {far slice repeaters, placement stage}
  south_repeater_*        repeater {south head crossing repeaters, placement stage}
  south_mouth_*           repeater {south head mouth repeaters, placement stage}
  rebuffer*               repeater {buffering of timing and design repair}
  load_slew*              repeater {design repair for slew and load}
  wire*                   repeater {design repair for long wires}
  split*                  repeater {load splitting of timing repair}
  remap*                  logic    {logic rebuilt by timing repair}
}
set class_names {
  logic      {logic}
  register   {registers}
  clock_gate {clock gates}
  clock      {clock buffers}
  repeater   {repeaters}
  hold       {hold buffers}
  port       {port buffers}
  tie        {tie cells}
  tap        {taps}
  fill       {fill and decap}
  macro      {macros and blocks}
}
set uncounted {tap fill macro}

# Return the step that inserted a cell, by its name.
proc cell_origin {inst} {
  global synthesized inserted
  set name [$inst getName]
  if {[dict exists $synthesized $name]} {
    return synthesis
  }
  foreach {pattern class origin} $inserted {
    if {[string match $pattern $name]} {
      return $origin
    }
  }
  return ""
}

# Return whether a cell drives a clock, by the net's type or the timer.
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
    if {[llength [get_property [sta::db_to_sta_pin $iterm] clocks]]} {
      return 1
    }
  }
  return 0
}

# Return the class of a cell, or an empty string for none. The master
# decides first, then the clock, then the origin.
proc cell_class {inst origin} {
  global inserted
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock]} {
    return macro
  }
  switch -- [$master getType] {
    CORE_WELLTAP { return tap }
    CORE_SPACER { return fill }
    CORE_TIEHIGH - CORE_TIELOW { return tie }
  }
  if {[regexp {^(SDF|DFF)} $master_name]} {
    return register
  }
  if {[string match ICG* $master_name]} {
    return clock_gate
  }
  set driver_cell [regexp {^(BUF|INV|CKINV)} $master_name]
  if {$driver_cell && [drives_clock $inst]} {
    return clock
  }
  if {$origin eq "synthesis"} {
    return logic
  }
  foreach {pattern class step} $inserted {
    if {$step eq $origin} {
      if {$class eq "logic" || $driver_cell} {
        return $class
      }
      return ""
    }
  }
  return ""
}

# classify every instance
set counts [dict create]
set origins [dict create]
set classes [dict create]
set unclassified {}
foreach inst [$block getInsts] {
  set origin [cell_origin $inst]
  set class [cell_class $inst $origin]
  if {$class eq ""} {
    lappend unclassified "[$inst getName] ([[$inst getMaster] getName])"
    dict set classes [$inst getName] ""
    continue
  }
  if {$origin eq ""} {
    set origin [expr {$class in {tie register clock_gate} ? "inserted by the layout" : "flow"}]
  }
  dict set classes [$inst getName] $class
  dict incr counts $class
  dict incr origins [list $class $origin]
}
set total [llength [$block getInsts]]
set counted 0
dict for {class count} $counts {
  if {$class ni $uncounted} {
    incr counted $count
  }
}
puts "cells: [expr {$total - [llength $unclassified]}] of $total instances classified, $counted counted cells"

# Return the sinks of a net: input pins of cells and ports.
proc sink_count {net} {
  set sinks [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr sinks
    }
  }
  return $sinks
}

# Return the timer pin that drives a net, a cell output or an input port.
proc driver_pin {net} {
  set iterm [$net getFirstOutput]
  if {$iterm ne "NULL"} {
    return [sta::db_to_sta_pin $iterm]
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [sta::get_port_pin [get_ports [$bterm getName]]]
    }
  }
  return ""
}

# Return a timer figure in ps, or an empty string where it is not timed.
proc figure {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1e9} {
    return ""
  }
  return $value
}

# Return the early delay from one pin to another of the same sense, the
# larger of rise and fall, or an empty string if either is not timed.
proc early_delay {from to} {
  set worst ""
  foreach edge {rise fall} {
    set start [figure $from arrival_min_$edge]
    set end [figure $to arrival_min_$edge]
    if {$start eq "" || $end eq ""} {
      return ""
    }
    set delay [expr {$end - $start}]
    if {$worst eq "" || $delay > $worst} {
      set worst $delay
    }
  }
  return $worst
}

# limits of the removal test
set period [tcl::mathfunc::min {*}[lmap clock [all_clocks] {get_property $clock period}]]
set setup_reserve [expr {0.1 * $period}]
set slew_limit [sta::max_slew_check_limit]
if {![string is double -strict $slew_limit] || $slew_limit <= 0} {
  puts "cells: no slew limit from the timer"
  exit 1
}
set slew_share 0.5
puts [format "cells: removal test keeps %.1f ps setup, %.1f ps hold, slew under %.0f ps" \
  $setup_reserve $hold_margin [expr {$slew_share * $slew_limit}]]

# Test whether taking out the cells from the input of one pin to the output
# of another would keep every limit, and return {verdict delay hold_slack}.
# The driver before them then also drives the wire behind them, so its slew
# is scaled by the capacitance that it would see, and the setup slack is
# taken at the driver, because a buffer that shields a late net from a side
# load has slack of its own.
proc removal_test {input output} {
  global setup_reserve hold_margin slew_limit slew_share
  set in_net [$input getNet]
  set out_net [$output getNet]
  set driver [driver_pin $in_net]
  set delay [early_delay [sta::db_to_sta_pin $input] [sta::db_to_sta_pin $output]]
  set hold [figure [sta::db_to_sta_pin $output] slack_min]
  if {$driver eq "" || $delay eq ""} {
    return [list untimed "" ""]
  }
  set setup [figure $driver slack_max]
  set in_load [get_property [sta::db_to_sta_net $in_net] capacitance]
  set out_load [get_property [sta::db_to_sta_net $out_net] capacitance]
  set driver_slew [figure $driver slew_max]
  if {$driver_slew eq "" || $in_load <= 0} {
    return [list untimed $delay $hold]
  }
  set slew [expr {$driver_slew * ($in_load + $out_load) / $in_load}]
  if {$slew > $slew_share * $slew_limit} {
    return [list slew $delay $hold]
  }
  if {$hold ne "" && $hold - $delay < $hold_margin} {
    return [list hold $delay $hold]
  }
  if {$setup ne "" && $setup < $setup_reserve} {
    return [list setup $delay $hold]
  }
  return [list removable $delay $hold]
}

# Find cells whose outputs drive nothing.
set unloaded {}
foreach inst [$block getInsts] {
  if {[dict get $classes [$inst getName]] in $uncounted} {
    continue
  }
  set outputs 0
  set loaded 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    if {[$iterm getNet] ne "NULL" && [sink_count [$iterm getNet]] > 0} {
      set loaded 1
    }
  }
  if {$outputs && !$loaded} {
    lappend unloaded [$inst getName]
  }
}
puts "cells: [llength $unloaded] cells drive nothing"

# Find registers whose data input a tie cell holds, and sort the loads of
# the tie cells.
set constant_registers {}
set tie_loads [dict create]
foreach inst [$block getInsts] {
  if {[dict get $classes [$inst getName]] ne "tie"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set load_class [dict get $classes [[$load getInst] getName]]
      dict incr tie_loads "$load_class [regsub {\[\d+\]$} [[$load getMTerm] getName] {}]"
      if {$load_class eq "register" && [[$load getMTerm] getName] eq "D"} {
        lappend constant_registers "[[$load getInst] getName] ([$inst getName])"
      }
    }
  }
}
puts "cells: [llength $constant_registers] registers hold a tied data input"

# Find cells in clock paths that no clock step inserted, with the clock
# buffers whose only sink they are.
set clock_origins {synthesis {clock tree synthesis} {register file clock buffers, clock tree stage}
  {outer slice clock buffers, clock tree stage} {clock delay buffers, clock tree stage}}
set foreign_clock_cells {}
foreach inst [$block getInsts] {
  if {[dict get $classes [$inst getName]] ne "clock"} {
    continue
  }
  set origin [cell_origin $inst]
  if {$origin in $clock_origins} {
    continue
  }
  set input [$inst findITerm A]
  set feeder ""
  set driver [[$input getNet] getFirstOutput]
  if {$driver ne "NULL" && [sink_count [$input getNet]] == 1 \
      && [dict get $classes [[$driver getInst] getName]] eq "clock"} {
    set feeder " after [[$driver getInst] getName], its only sink"
  }
  lappend foreign_clock_cells "[$inst getName] ([[$inst getMaster] getName], $origin)$feeder"
}
puts "cells: [llength $foreign_clock_cells] cells of other steps in clock paths"

# Test every buffer outside the clocks that drives one sink, and every pair
# of inverters where the first drives the second alone.
set tested_classes {logic repeater hold port}
set verdicts [dict create]
set tests [dict create]
set paired [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set class [dict get $classes $name]
  if {$class ni $tested_classes || [dict exists $paired $name]} {
    continue
  }
  set master_name [[$inst getMaster] getName]
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [sink_count [$output getNet]] != 1} {
    continue
  }
  if {[string match BUF* $master_name]} {
    set last $output
    set kind buffer
  } elseif {[string match INV* $master_name]} {
    set sink ""
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set sink [$iterm getInst]
      }
    }
    if {$sink eq "" || ![string match INV* [[$sink getMaster] getName]] \
        || [dict get $classes [$sink getName]] ni $tested_classes} {
      continue
    }
    set last [$sink findITerm Y]
    if {[$last getNet] eq "NULL"} {
      continue
    }
    dict set paired [$sink getName] 1
    set kind "inverter pair"
  } else {
    continue
  }
  set result [removal_test [$inst findITerm A] $last]
  dict set tests $name [concat [list $kind $class [cell_origin $inst]] $result]
  dict incr verdicts [list $kind $class [cell_origin $inst] [lindex $result 0]]
}
puts "cells: [dict size $tests] single-sink buffers and inverter pairs tested"

# Count the hold buffers that each chain could lose in order of their
# delay, against the flow's hold margin and against none.
set chains 0
set beyond_margin {}
set for_margin {}
dict for {name test} $tests {
  lassign $test kind class origin verdict delay hold
  if {$class ne "hold" || $kind ne "buffer"} {
    continue
  }
  set inst [$block findInst $name]
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  if {$driver ne "NULL" && [dict exists $tests [[$driver getInst] getName]] \
      && [lindex [dict get $tests [[$driver getInst] getName]] 1] eq "hold"} {
    continue
  }
  incr chains
  set members {}
  set slack ""
  while {1} {
    set test [dict get $tests [$inst getName]]
    lassign $test kind class origin verdict delay hold
    if {$hold ne "" && ($slack eq "" || $hold < $slack)} {
      set slack $hold
    }
    if {$verdict in {removable hold} && $delay ne ""} {
      lappend members [list [$inst getName] $delay]
    }
    set sink ""
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set sink [$iterm getInst]
      }
    }
    if {$sink eq "" || ![dict exists $tests [$sink getName]] \
        || [lindex [dict get $tests [$sink getName]] 1] ne "hold"} {
      break
    }
    set inst $sink
  }
  if {$slack eq ""} {
    continue
  }
  set spent 0.0
  foreach member [lsort -real -index 1 $members] {
    lassign $member member_name delay
    set spent [expr {$spent + $delay}]
    if {$slack - $spent >= $hold_margin} {
      lappend beyond_margin $member_name
    } elseif {$slack - $spent >= 0} {
      lappend for_margin $member_name
    } else {
      break
    }
  }
}
puts "cells: $chains hold chains, [llength $beyond_margin] hold buffers beyond the margin, [llength $for_margin] for the margin alone"

# write the report
set report [open $report_file w]
puts $report "Cells by function of $level"
puts $report "database $database"
puts $report "parasitics $parasitics"
puts $report "synthesized netlist $synthesized_netlist, $synthesized_cells cells and $synthesized_macros blocks"
puts $report ""
puts $report [format "%-20s %8s %9s %9s" class count "of cells" "of all"]
foreach {class label} $class_names {
  set count [expr {[dict exists $counts $class] ? [dict get $counts $class] : 0}]
  set share [expr {$class in $uncounted ? "-" : [format %.1f%% [expr {100.0 * $count / $counted}]]}]
  puts $report [format "%-20s %8d %9s %8.1f%%" $label $count $share [expr {100.0 * $count / $total}]]
}
puts $report [format "%-20s %8d" "counted cells" $counted]
puts $report [format "%-20s %8d" "all instances" $total]
puts $report [format "%-20s %8d" "unclassified" [llength $unclassified]]

puts $report ""
puts $report "Cells by class and origin"
foreach {class label} $class_names {
  dict for {key count} $origins {
    lassign $key origin_class origin
    if {$origin_class eq $class} {
      puts $report [format "%-20s %-55s %8d" $label $origin $count]
    }
  }
}

# Count the synthesized cells that the layout kept and lost.
set kept 0
dict for {name cell} $synthesized {
  if {[dict exists $classes $name] && [dict get $classes $name] ne "macro"} {
    incr kept
  }
}
puts $report ""
puts $report [format "synthesized cells %d, kept %d, taken out by repairs %d, inserted by the layout %d" \
  $synthesized_cells $kept [expr {$synthesized_cells - $kept}] [expr {$counted - $kept}]]

puts $report ""
puts $report "Loads of tie cells"
dict for {key count} $tie_loads {
  puts $report [format "%-40s %8d" $key $count]
}

puts $report ""
puts $report "Removal test of single-sink buffers and inverter pairs"
puts $report [format "%-14s %-10s %-55s %-10s %8s" kind class origin verdict count]
foreach key [lsort [dict keys $verdicts]] {
  lassign $key kind class origin verdict
  puts $report [format "%-14s %-10s %-55s %-10s %8d" $kind $class $origin $verdict [dict get $verdicts $key]]
}
puts $report [format "hold chains %d, hold buffers beyond the %.0f ps margin %d, for the margin alone %d" \
  $chains $hold_margin [llength $beyond_margin] [llength $for_margin]]

puts $report ""
puts $report "Cells without function"
foreach {title names} [list "drive nothing" $unloaded "registers with a tied data input (tie)" $constant_registers \
    "cells of other steps in clock paths" $foreign_clock_cells] {
  puts $report "$title: [llength $names]"
  foreach name $names {
    puts $report "  $name"
  }
}
puts $report "hold buffers beyond the margin: [llength $beyond_margin]"
foreach name $beyond_margin {
  puts $report "  $name"
}
set removable {}
dict for {name test} $tests {
  lassign $test kind class origin verdict delay hold
  if {$verdict eq "removable" && $class ne "hold"} {
    lappend removable [format "%s (%s, %s, %s, early delay %.1f ps, hold slack %.1f ps)" \
      $name $kind $class $origin $delay [expr {$hold eq "" ? 0.0 : $hold}]]
  }
}
puts $report "other buffers and inverter pairs that pass the removal test: [llength $removable]"
foreach line $removable {
  puts $report "  $line"
}

puts $report ""
puts $report "unclassified: [llength $unclassified]"
foreach name $unclassified {
  puts $report "  $name"
}
close $report
puts "cells: report $report_file"

# A cell without a class fails the run.
if {[llength $unclassified]} {
  puts "cells: [llength $unclassified] instances without a class, first [lindex $unclassified 0]"
  exit 1
}
puts "cells: done"
