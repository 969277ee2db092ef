# Slack on two extractions of the same layout

set level $::env(CORRELATION_LEVEL)
# Each level's gap is judged against the setup margin that its routed
# repair keeps: the top's route stage keeps 16 ps for that gap, the
# slice's repair 5 ps.
if {$level eq "restharrow_hat"} {
  source flow/restharrow_hat/settings.tcl
  set margin $route_setup_margin
  read_db $build_dir/final.odb
} else {
  source flow/attribution_slice/settings.tcl
  set margin $setup_margin
  set build_dir $build
  read_db $build/final.odb
}
read_scenes
read_modes
set count 10

# Read each extraction in turn and keep every endpoint's setup slack in
# the functional mode at SS.
proc endpoint_slacks {spef} {
  read_spef $spef
  set slacks {}
  foreach path [find_timing_paths -path_delay max -scenes func_SS -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack] {
    dict set slacks [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  return $slacks
}
set open_slacks [endpoint_slacks $::env(CORRELATION_SPEF)]
set flow_slacks [endpoint_slacks $build_dir/final.spef]
if {![dict size $open_slacks] || ![dict size $flow_slacks]} {
  puts "correlation: no paths found"
  exit 1
}

# List the worst endpoints of the open extraction with both slacks.
set report [open $::env(CORRELATION_REPORT) w]
puts $report [format "%-64s %10s %10s %10s" endpoint flow_ps open_ps gap_ps]
set ranked [lsort -real -index 1 [lmap {pin slack} $open_slacks {list $pin $slack}]]
set gaps {}
foreach entry [lrange $ranked 0 [expr {$count - 1}]] {
  lassign $entry pin open
  if {![dict exists $flow_slacks $pin]} {
    puts "correlation: $pin has no path on the flow's extraction"
    exit 1
  }
  set flow [dict get $flow_slacks $pin]
  lappend gaps [expr {$flow - $open}]
  puts $report [format "%-64s %10.1f %10.1f %10.1f" $pin $flow $open [expr {$flow - $open}]]
}
set worst_open [lindex $ranked 0 1]
set worst_flow [tcl::mathfunc::min {*}[dict values $flow_slacks]]
set over 0
foreach gap $gaps {
  if {$gap > $margin} { incr over }
}

# Judge too every endpoint within the margin of the worst slack on the
# open extraction, since a gap over the margin there can reorder the worst
# paths that the flow repairs: on the layout of run r14h head 6's
# port_valid read 32.1 ps apart at 10.8 ps from the worst, outside the ten
# worst.
set window [expr {$worst_open + $margin}]
puts $report ""
puts $report [format "endpoints within %g ps of the worst open slack whose gap exceeds %g ps:" $margin $margin]
set beyond 0
foreach entry [lrange $ranked $count end] {
  lassign $entry pin open
  if {$open > $window} { break }
  if {![dict exists $flow_slacks $pin]} {
    puts "correlation: $pin has no path on the flow's extraction"
    exit 1
  }
  set gap [expr {[dict get $flow_slacks $pin] - $open}]
  if {$gap > $margin} {
    puts $report [format "%-64s %10.1f %10.1f %10.1f" $pin [dict get $flow_slacks $pin] $open $gap]
    incr beyond
    incr over
  }
}
close $report
puts [format "correlation: %s, worst setup %.1f ps on the flow's extraction, %.1f ps on the open one; on its %d worst endpoints the flow reads from %.1f to %.1f ps more slack, and of the endpoints within the margin of the worst open slack %d more read over it apart; margin %g ps, endpoints over it: %d" \
  $level $worst_flow $worst_open $count [tcl::mathfunc::min {*}$gaps] [tcl::mathfunc::max {*}$gaps] $beyond $margin $over]
