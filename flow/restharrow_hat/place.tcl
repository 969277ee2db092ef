# Top level placement

source [file dirname [info script]]/settings.tcl

# read the power grid stage
read_libraries
read_db $build_dir/pdn.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $build_dir/reports

# Give the long nets their layers before the estimates see them.
if {$place_hook ne ""} {
  source $place_hook
}

# Find the nets between the spine and the far slices. Nets that reach
# slices on both sides of the spine, the west column's fill bus, and nets to
# ports, such as the scan chains, are left to the repair.
set far_pins {}
dict for {name site} $slice_sites {
  if {[lindex $site 2] != 2} { continue }
  foreach pin [get_pins -of_objects [get_cells $name]] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [get_property $net name] eq "clk"} { continue }
    if {[llength [get_ports -quiet -of_objects $net]] > 0} { continue }
    set sides {}
    foreach other [get_pins -of_objects $net] {
      set cell [get_property [get_cells -of_objects $other] name]
      if {[dict exists $slice_sites $cell]} { lappend sides [lindex [dict get $slice_sites $cell] 1] }
    }
    if {[llength [lsort -unique $sides]] == 1} { lappend far_pins [list $name [get_property $pin lib_pin_name]] }
  }
}

# Put a repeater for each far pin in the first spine row beyond the near
# slice, in line with the pin, and keep the leg over the near slice free of
# buffers. No row lies over a slice, so a buffer that the repair put on that
# leg would be legalized into the branch or beside a channel, and its wire
# would then run back along the channel to the pin.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set repeater [$db findMaster $far_repeater_master]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set count 0
set repeaters {}
foreach far_pin $far_pins {
  lassign $far_pin name pin_name
  lassign [dict get $slice_sites $name] column side
  dict for {near site} $slice_sites {
    if {[lindex $site 0] == $column && [lindex $site 1] eq $side && [lindex $site 2] == 1} { break }
  }
  set near_box [[$block findInst $near] getBBox]
  set halo [expr {round($slice_halo * $dbu)}]
  set y [expr {$side eq "south" ? [$near_box yMax] + $halo : [$near_box yMin] - $halo - $row_height}]
  set iterm [[$block findInst $name] findITerm $pin_name]
  set net [$iterm getNet]
  set pin_box [$iterm getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]

  set inst [odb::dbInst_create $block $repeater far_repeater_$count]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lappend repeaters $inst
  set leg [odb::dbNet_create $block far_leg_$count]
  $iterm disconnect
  $iterm connect $leg
  if {[$iterm getIoType] eq "INPUT"} {
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $leg
  } else {
    [$inst findITerm A] connect $leg
    [$inst findITerm Y] connect $net
  }
  $leg setDoNotTouch 1
  incr count
}
global_connect
puts "place: $count repeaters at the spine edge for the far slices"

# Place the spine and the branch around the repeaters, then free the
# repeaters, so that legalization moves them only as far as their overlaps.
global_placement -timing_driven -density $place_density -random_seed $place_seed
foreach inst $repeaters { $inst setPlacementStatus PLACED }
puts "place: global placement done"

# repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design
puts "place: design repaired"

# legalize
detailed_placement
puts "place: detailed placement done"

# repair setup with ideal clocks, then legalize again
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
improve_placement
check_placement
puts "place: setup repaired"

write_stage placed

# report timing at the slow corner with ideal clocks
estimate_parasitics -placement
set report $build_dir/reports/place_timing.rpt
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count $path_count -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
foreach line [split [exec grep -E {^(worst slack|tns)} $report] "\n"] {
  puts "place: estimated from placement, $line"
}
puts "place: estimated from placement, [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
puts "place: [llength [get_cells *]] instances"

# Route globally for the congestion that the router will meet, and time
# again on the global routes, whose layers the long nets keep.
global_route -allow_congestion -congestion_report_file $build_dir/reports/place_congestion.rpt -verbose
estimate_parasitics -global_routing
set report $build_dir/reports/place_timing_global_route.rpt
report_worst_slack -max > $report
report_tns >> $report
report_check_types -max_slew -max_capacitance -violators >> $report
report_checks -path_delay max -group_path_count $path_count -fields {slew cap fanout} -digits 1 >> $report
foreach line [split [exec grep -E {^(worst slack|tns)} $report] "\n"] {
  puts "place: estimated from global routes, $line"
}
puts "place: estimated from global routes, [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
