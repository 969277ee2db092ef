# Top level routing

source [file dirname [info script]]/settings.tcl

use_budget_views
read_db $build_dir/cts.odb
read_scenes
read_modes
set block [ord::get_db_block]
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Keep the long nets of the south heads and the far slices on their layers.
set south_nets [get_nets south_channel_leg_*]
foreach inst [$block getInsts] {
  if {![string match south_repeater_* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getBTerms]]} {
      lappend south_nets [get_nets [$net getName]]
    }
  }
}
set far_legs [concat [get_nets far_leg_*] [get_nets u_slice_*_scan_enable]]

# Remove the buffers that drive nothing, before any wire is drawn: the
# timing repairs of placement leave some (88 at c689a36) whose loads they
# moved to other drivers, and the repairs on the global routes leave more
# (14 at b125172). Removed after routing, they left M1 stubs.
proc remove_idle_buffers {} {
  set block [ord::get_db_block]
  set idle 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || ![regexp {^BUF} [$master getName]] || [$inst isDoNotTouch]} { continue }
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} { continue }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    if {$input ne "NULL" && [llength [$input getITerms]] == 0 && [llength [$input getBTerms]] == 0} { odb::dbNet_destroy $input }
    incr idle
  }
  return $idle
}
puts "route: [remove_idle_buffers] buffers that drove nothing removed"
if {$place_hook ne ""} {
  source $place_hook
}

# Route globally, then repair timing on the global routes. No slew repair
# runs here: on the long nets to the outer slices it strung chains of small
# buffers (ten BUFx2 on one fill bit) that cost 150 ps, and placement has
# repaired slew already.
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -congestion_report_file $build_dir/reports/congestion.rpt
estimate_parasitics -global_routing
puts "route: global routes, wns [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"

# Trim each slice's clock on the global routes until its mean register
# arrival meets the spine's, before the repairs time the paths across:
# delay buffers at its pin, measured again after each round, with each
# slice's own delay a buffer once a round has shown it.
set target [mean_clock_arrival clk func_SS]
set steps [dict create]
set last [dict create]
for {set round 0} {$round < $slice_trim_rounds} {incr round} {
  set added 0
  global_route -start_incremental
  foreach name [lsort [dict keys $slice_sites]] {
    set reference [slice_reference $name func_SS]
    if {[dict exists $last $name]} {
      lassign [dict get $last $name] before count
      if {$count > 0 && $reference > $before} {
        dict set steps $name [expr {($reference - $before) / $count}]
      }
    }
    set step [expr {[dict exists $steps $name] ? [dict get $steps $name] : $slice_trim_step}]
    set count [expr {max(0, int(round(($target - $reference) / $step)))}]
    delay_slice_clock $name $count trim_$round
    dict set last $name [list $reference $count]
    incr added $count
    puts [format "route: round %d, %s mean register arrival %+.1f ps from the spine's, %.1f ps a buffer, %d trim buffers" \
      $round $name [expr {$reference - $target}] $step $count]
  }
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  if {!$added} { break }
}
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
puts "route: [remove_idle_buffers] buffers that the repairs left idle removed"
detailed_placement
check_placement -verbose
global_route -congestion_report_file $build_dir/reports/congestion.rpt
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count $path_count -fields {slew cap fanout} -digits 1 > $build_dir/reports/global_route_paths.txt

foreach scene {func_SS func_FF} {
  set target [mean_clock_arrival clk $scene]
  foreach name [lsort [dict keys $slice_sites]] {
    puts [format "route: %s at %s, mean register arrival %+.1f ps from the spine's" $name $scene \
      [expr {[slice_reference $name $scene] - $target}]]
  }
}
puts "route: repaired global routes, wns [format %.1f [sta::worst_slack -max]] ps, tns [format %.1f [sta::total_negative_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"

# route in detail
detailed_route -output_drc $build_dir/reports/route_drc.rpt -verbose 0

# repair on extracted wires
if {$route_hook ne ""} {
  source $route_hook
}

write_db $build_dir/routed.odb
puts "route: done"
