# Top level placement

source [file dirname [info script]]/settings.tcl

# read the scan stage
use_budget_views
read_libraries
read_db $build_dir/scan.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl

# The clock trees will reach the slices' clock pins earlier than the spine's
# registers by the slices' mean insertion delay, which their views put into
# every arc. Model that with ideal clocks, so that placement weighs the paths
# into and out of the slices as the balanced trees will time them.
set insertion [slice_mean_insertion $slice_clock_slew]
set_clock_latency [expr {-$insertion}] [get_pins u_slice_*/$slice_clock_pin]
puts [format "place: slice clock pins %.1f ps early, by the slice's mean insertion delay" $insertion]
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $build_dir/reports
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Run every south head net up its channel in two legs: from the pin to a
# repeater at the crossing of the channel with the channel between the
# tiers, and from there to a repeater in the first spine rows at the
# channel's mouth. Both legs are kept as they are, so that no other cell
# enters the channel, and the repair buffers the rest in the spine. The
# repeaters go in columns west to east in the order of their pins, and stay
# in place while the other cells are placed.
proc rows_in {x0 y0 x1 y1} {
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
      lappend rows [$box yMin]
    }
  }
  return [lsort -integer -unique $rows]
}

proc repeater_grid {count x0 x1 rows master} {
  global dbu south_repeater_pitch
  set pitch [expr {round($south_repeater_pitch * $dbu)}]
  set columns [expr {($x1 - $x0 - [$master getWidth]) / $pitch + 1}]
  set per_column [expr {int(ceil($count / double($columns)))}]
  if {$per_column > [llength $rows]} {
    puts "place: $count repeaters do not fit in [llength $rows] rows"
    exit 1
  }
  set sites {}
  for {set index 0} {$index < $count} {incr index} {
    lappend sites [list [expr {$x0 + ($index / $per_column) * $pitch}] [lindex $rows [expr {$index % $per_column}]]]
  }
  return $sites
}

set crossing_master [$db findMaster $south_repeater_master]
set mouth_master [$db findMaster $far_repeater_master]
set crossings [channel_crossings]
set south_repeaters {}
set south_nets {}
set channel_legs {}
set number 0
set channel 0
foreach heads $south_heads {
  set ports {}
  foreach head $heads {
    foreach port [get_ports ${head}_*] {
      set bterm [$block findBTerm [get_property $port name]]
      lappend ports [list [[$bterm getBBox] xCenter] $bterm]
    }
  }
  set ports [lsort -integer -index 0 $ports]

  set group [$block findGroup south_repeaters_$channel]
  set field [[lindex [[$group getRegion] getBoundaries] 0] getBox]
  set field_rows [rows_in [$field xMin] [$field yMin] [$field xMax] [$field yMax]]
  set crossing_sites [repeater_grid [llength $ports] [$field xMin] [$field xMax] $field_rows $crossing_master]
  lassign [lmap value [lindex $crossings $channel] {expr {round($value * $dbu)}}] x0 -> x1 y1
  set mouth_rows [rows_in $x0 [expr {$y1 + 1}] $x1 [[$block getBBox] yMax]]
  set mouth_sites [repeater_grid [llength $ports] $x0 $x1 $mouth_rows $mouth_master]

  foreach entry $ports crossing_site $crossing_sites mouth_site $mouth_sites {
    set bterm [lindex $entry 1]
    set net [$bterm getNet]
    set crossing [odb::dbInst_create $block $crossing_master south_repeater_$number]
    set mouth [odb::dbInst_create $block $mouth_master south_mouth_$number]
    set port_leg [odb::dbNet_create $block south_port_leg_$number]
    set channel_leg [odb::dbNet_create $block south_channel_leg_$number]
    $bterm disconnect
    $bterm connect $port_leg

    # Give the port's name to the leg on the port, since a netlist written
    # from the DEF joins a net of the port's name to the port.
    set port_name [$bterm getName]
    $net rename south_spine_leg_$number
    $port_leg rename $port_name
    if {[$bterm getIoType] eq "INPUT"} {
      set stages [list $crossing $port_leg $channel_leg $mouth $channel_leg $net]
    } else {
      set stages [list $mouth $net $channel_leg $crossing $channel_leg $port_leg]
    }
    foreach {inst input output} $stages {
      [$inst findITerm A] connect $input
      [$inst findITerm Y] connect $output
    }
    $group addInst $crossing
    $crossing setLocation {*}$crossing_site
    $mouth setLocation {*}$mouth_site
    foreach inst [list $crossing $mouth] {
      $inst setPlacementStatus FIRM
      lappend south_repeaters $inst
    }
    $port_leg setDoNotTouch 1
    $channel_leg setDoNotTouch 1
    lappend south_nets [get_nets [$port_leg getName]]
    lappend channel_legs [get_nets [$channel_leg getName]]
    incr number
  }
  puts "place: [llength $ports] repeaters for [join $heads { and }] in field $channel and at the channel mouth"
  incr channel
}
lappend south_nets {*}$channel_legs
global_connect

# Give both legs their wider spacing.
create_ndr -name $south_leg_rule -spacing [list [string map {- :} $south_leg_layers] $south_leg_spacing]
foreach net $south_nets {
  assign_ndr -ndr $south_leg_rule -net [get_full_name $net]
}
puts "place: [llength $south_nets] south head legs on rule $south_leg_rule"

# Find the far slices' signal pins. Every one but the clock and scan enable
# gets a repeater, also on the west column's fill bus, which reaches slices
# on both sides of the spine, and on the scan chains, which reach ports.
# Left to the repair, those were buffered up to 60 um aside from the pin's
# column, and sign-off read their legs of 210 to 230 um over the slew limit
# (b125172). Their legs reach the near slice's pin edge beside the others',
# which the grid's pin edge bands keep free of strap ends.
set far_pins {}
dict for {name site} $slice_sites {
  if {[lindex $site 2] != 2} { continue }
  foreach pin [get_pins -of_objects [get_cells $name]] {
    set pin_name [get_property $pin lib_pin_name]
    if {[get_nets -quiet -of_objects $pin] eq "" || $pin_name in [list $slice_clock_pin $scan_enable_port]} { continue }
    lappend far_pins [list $name $pin_name]
  }
}

# Put a repeater for each far pin in the first spine row beyond the near
# slice, in line with the pin, and keep the leg over the near slice free of
# buffers. No row lies over a slice, so a buffer that the repair put on that
# leg would be legalized into the branch or beside a channel, and its wire
# would then run back along the channel to the pin.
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
set far_legs [get_nets far_leg_*]
puts "place: $count repeaters at the spine edge for the far slices"

# Build the scan enable tree by hand, since both modes hold scan_en
# constant and the repairs then leave its loads on one net. Each slice pin
# gets a buffer in the first spine row of its column, beyond the near slice
# for a far one, with its leg kept as drawn, and the spine's scan enable
# pins get a buffer for each cluster of neighbours.
set scan_net [[$block findBTerm $scan_enable_port] getNet]
set slice_buffer_master [$db findMaster $scan_enable_slice_master]
set cluster_master [$db findMaster $scan_enable_cluster_master]
set spine_sinks {}
set scan_enable_kept {}
set slice_buffers 0
foreach iterm [$scan_net getITerms] {
  set inst [$iterm getInst]
  set name [$inst getName]
  if {![dict exists $slice_sites $name]} {
    lappend spine_sinks $iterm
    continue
  }
  lassign [dict get $slice_sites $name] column side
  dict for {near site} $slice_sites {
    if {[lindex $site 0] == $column && [lindex $site 1] eq $side && [lindex $site 2] == 1} { break }
  }
  set near_box [[$block findInst $near] getBBox]
  set y [expr {$side eq "south" ? [$near_box yMax] + round($slice_halo * $dbu) : [$near_box yMin] - round($slice_halo * $dbu) - $row_height}]
  set pin_box [$iterm getBBox]
  set buffer [odb::dbInst_create $block $slice_buffer_master ${name}_scan_enable_buffer]
  $buffer setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] $y
  $buffer setPlacementStatus FIRM
  lappend repeaters $buffer
  set leg [odb::dbNet_create $block ${name}_scan_enable]
  $iterm disconnect
  $iterm connect $leg
  [$buffer findITerm A] connect $scan_net
  [$buffer findITerm Y] connect $leg
  lappend scan_enable_kept $buffer
  $leg setDoNotTouch 1
  lappend far_legs [get_nets [$leg getName]]
  incr slice_buffers
}
global_connect
puts "place: $slice_buffers scan enable buffers at the slices' columns"

# Keep the registers of the hint port next to the hint pins at the north
# end of the branch. Its input and output budgets leave no time for the
# 400 um of branch between the pins and the spine, which the full cycle
# from the hint merge to the port covers instead.
# The region is kept inside the rows; it reached 1.2 um above the last row.
set hint_box [lmap value $hint_port_box {expr {round($value * $dbu)}}]
set row_top 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] > [lindex $hint_box 0] && [$box xMin] < [lindex $hint_box 2]} {
    set row_top [expr {max($row_top, [$box yMax])}]
  }
}
if {[lindex $hint_box 3] > $row_top} {
  lset hint_box 3 $row_top
  puts "place: hint port region clipped to the last row at [expr {$row_top / double($dbu)}] um"
}
set hint_region [odb::dbRegion_create $block hint_port]
odb::dbBox_create $hint_region {*}$hint_box
set hint_group [odb::dbGroup_create $hint_region hint_port]
set hint_cells 0
foreach inst [$block getInsts] {
  if {[string match $hint_port_pattern [$inst getName]]} {
    $hint_group addInst $inst
    incr hint_cells
  }
}
puts "place: $hint_cells hint port registers in [join $hint_port_box { }]"

# Give the long nets their layers before the estimates see them.
if {$place_hook ne ""} {
  source $place_hook
}

# Place the spine and the branch around the repeaters, then free the
# repeaters, so that legalization moves them only as far as their overlaps.
global_placement -timing_driven -density $place_density -random_seed $place_seed
foreach inst [concat $repeaters $south_repeaters] { $inst setPlacementStatus PLACED }
puts "place: global placement done"

# Cluster the spine's scan enable pins, now placed, in squares of the
# cluster pitch, and split a square into runs of at most the cluster size
# along its rows. Each cluster gets a buffer at its centre.
set pitch [expr {round($scan_enable_cluster_pitch * $dbu)}]
set squares [dict create]
foreach iterm $spine_sinks {
  set box [[$iterm getInst] getBBox]
  set x [$box xCenter]
  set y [$box yCenter]
  dict lappend squares [list [expr {$x / $pitch}] [expr {$y / $pitch}]] [list $x $y $iterm]
}
set clusters 0
foreach key [lsort [dict keys $squares]] {
  set sinks [lsort -integer -index 0 [lsort -integer -index 1 [dict get $squares $key]]]
  for {set first 0} {$first < [llength $sinks]} {incr first $scan_enable_cluster_size} {
    set members [lrange $sinks $first [expr {$first + $scan_enable_cluster_size - 1}]]
    set x [expr {round([tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]] / double([llength $members]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / double([llength $members]))}]
    set buffer [odb::dbInst_create $block $cluster_master scan_enable_cluster_$clusters]
    set net [odb::dbNet_create $block scan_enable_cluster_net_$clusters]
    foreach member $members {
      set iterm [lindex $member 2]
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm A] connect $scan_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr clusters
  }
}

# Drive the cluster buffers from a buffer for each square of the region
# pitch, in runs of at most the region size, so that the trunk that the
# repair builds from the port meets few and strong loads. The buffers and
# nets of the tree below the trunk are kept as built, since the repairs
# had resized them down and strung clusters behind each other.
set pitch [expr {round($scan_enable_region_pitch * $dbu)}]
set squares [dict create]
foreach iterm [$scan_net getITerms] {
  set inst [$iterm getInst]
  if {![string match scan_enable_cluster_* [$inst getName]]} { continue }
  set box [$inst getBBox]
  dict lappend squares [list [expr {[$box xCenter] / $pitch}] [expr {[$box yCenter] / $pitch}]] \
    [list [$box xCenter] [$box yCenter] $iterm]
}
set region_master [$db findMaster $scan_enable_region_master]
set regions 0
foreach key [lsort [dict keys $squares]] {
  set sinks [lsort -integer -index 0 [lsort -integer -index 1 [dict get $squares $key]]]
  for {set first 0} {$first < [llength $sinks]} {incr first $scan_enable_region_size} {
    set members [lrange $sinks $first [expr {$first + $scan_enable_region_size - 1}]]
    set x [expr {round([tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]] / double([llength $members]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / double([llength $members]))}]
    set buffer [odb::dbInst_create $block $region_master scan_enable_region_$regions]
    set net [odb::dbNet_create $block scan_enable_region_net_$regions]
    foreach member $members {
      set iterm [lindex $member 2]
      $iterm disconnect
      $iterm connect $net
      lappend scan_enable_kept [$iterm getInst] [[[$iterm getInst] findITerm Y] getNet]
    }
    [$buffer findITerm A] connect $scan_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend scan_enable_kept $buffer $net
    incr regions
  }
}
global_connect
puts "place: scan enable tree, $slice_buffers slice buffers, $regions region buffers and $clusters cluster buffers for [llength $spine_sinks] spine pins"

# Give each signal port a buffer of its own beside its pin, also where the
# timing-driven placement put a buffer or an inverter there, which later
# repairs may take out. The buffer and the net between it and the pin are
# kept, since later repairs took out buffers and hung logic on port nets.
# The south head ports have their repeaters already, the ports of the
# top's own chains get theirs when the chains are stitched, and a clock
# port meets the root buffer of its tree, which a port buffer would only
# delay.
source flow/scan_chains.tcl
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set chain_ports {}
dict for {clock bits} $scan_ports {
  foreach bit $bits {
    lappend chain_ports "scan_in\[$bit\]" "scan_out\[$bit\]"
  }
}
set buffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} { continue }
  if {[$bterm getName] in [concat $clock_ports $chain_ports] || ![llength [$net getITerms]]} { continue }
  insert_buffer -net [$net getName] -buffer_cell $port_buffer \
    -buffer_name port_buffer_$buffered -net_name port_net_$buffered
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match port_buffer_$buffered* [[$iterm getInst] getName]]} {
      place_near [$iterm getInst] $bterm
      set_dont_touch [get_cells [[$iterm getInst] getName]]
    }
  }
  [$bterm getNet] setDoNotTouch 1
  incr buffered
}
puts "place: $buffered ports buffered"

# Keep the scan enable tree below its trunk as built.
foreach object $scan_enable_kept {
  $object setDoNotTouch 1
}

# Repair slew, capacitance and fanout. Buffer scan_en too, which the case
# analysis of the functional mode would leave with every scan flop on it.
estimate_parasitics -placement
repair_design -case_ports
puts "place: design repaired"

# legalize
detailed_placement
puts "place: detailed placement done"

# repair setup with ideal clocks, then legalize again
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
puts "place: setup repaired on placement estimates"

# Repair setup once more on global routes. The placement estimate times the
# long nets of the branch and over the slices with the platform's mean wire,
# about two and a half times the resistance of M7, which they take.
global_route -allow_congestion
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
detailed_placement
improve_placement
check_placement
puts "place: setup repaired on global routes"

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
# again on the global routes, whose layers the long nets keep. The router
# writes no congestion report when nothing overflows, so the last run's
# report is deleted first.
file delete $build_dir/reports/place_congestion.rpt
global_route -allow_congestion -congestion_report_file $build_dir/reports/place_congestion.rpt -verbose
estimate_parasitics -global_routing
set report $build_dir/reports/place_timing_global_route.rpt
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
report_check_types -max_slew -max_capacitance -violators >> $report
report_checks -path_delay max -group_path_count $path_count -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
foreach line [split [exec grep -E {^(worst slack|tns)} $report] "\n"] {
  puts "place: estimated from global routes, $line"
}
puts "place: estimated from global routes, [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
set overflow 0
if {[file exists $build_dir/reports/place_congestion.rpt]} {
  set overflow [llength [regexp -all -inline {violation type} [exec cat $build_dir/reports/place_congestion.rpt]]]
}
puts "place: congestion report of the global routes lists $overflow grid cells"

# Report the legs of the south head nets on the global routes: their
# length, and the slew where each leg ends.
proc worst_slew {pin} {
  return [expr {1e12 * max([sta::Pin_slew $pin rise max], [sta::Pin_slew $pin fall max])}]
}
set report $build_dir/reports/south_heads.rpt
report_wire_length -net $south_nets -global_route -file $report.lengths
set lengths {}
foreach line [lrange [split [string trim [exec cat $report.lengths]] "\n"] 1 end] {
  dict set lengths [lindex $line 1] [lindex $line 2]
}
set listing [open $report w]
puts $listing [format "%-24s %-24s %10s %10s" leg end length_um slew_ps]
set figures {}
foreach net $south_nets {
  set name [get_full_name $net]
  set kind port
  regexp {^south_([a-z]+)_leg} $name -> kind
  set ends [get_pins -quiet -of_objects $net -filter "direction == input"]
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "output"} { lappend ends [sta::get_port_pin $port] }
  }
  foreach end $ends {
    set slew [worst_slew $end]
    set length [dict get $lengths $name]
    puts $listing [format "%-24s %-24s %10.1f %10.1f" $name [get_full_name $end] $length $slew]
    dict lappend figures $kind [list $length $slew]
  }
}
close $listing
dict for {kind values} $figures {
  set over [llength [lmap value $values {if {[lindex $value 1] > $slew_limit} {set value} else continue}]]
  puts [format "place: south head %s legs, longest %.1f um, worst slew %.1f ps, %d over %.0f ps" $kind \
    [tcl::mathfunc::max {*}[lmap value $values {lindex $value 0}]] [tcl::mathfunc::max {*}[lmap value $values {lindex $value 1}]] \
    $over $slew_limit]
}

# Report the outputs of the far slices on the global routes, with the
# slew at the slice pin and at the repeater behind its leg. The slice's
# output drive sets both, since the legs are not buffered.
set report [open $build_dir/reports/far_slice_outputs.rpt w]
puts $report [format "%-28s %-24s %12s %14s" pin repeater pin_slew_ps repeater_slew_ps]
set far_over 0
foreach pin [get_pins far_repeater_*/A] {
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {![string match u_slice_* [get_full_name $driver]]} { continue }
  set slew [worst_slew $pin]
  if {$slew > $slew_limit} { incr far_over }
  puts $report [format "%-28s %-24s %12.1f %14.1f" [get_full_name $driver] [get_full_name $pin] [worst_slew $driver] $slew]
}
close $report
puts "place: $far_over far slice outputs over $slew_limit ps at their repeaters"

# report the worst paths from and to the south head ports
set south_inputs {}
set south_outputs {}
foreach head [concat {*}$south_heads] {
  lappend south_inputs ${head}_valid ${head}_record*
  lappend south_outputs ${head}_ready
}
set report $build_dir/reports/south_heads_timing.rpt
report_checks -path_delay max -from [get_ports $south_inputs] -fields {slew cap} -digits 1 > $report
report_checks -path_delay max -to [get_ports $south_outputs] -fields {slew cap} -digits 1 >> $report
lassign [regexp -all -inline {(-?[0-9.]+) +slack \(} [exec cat $report]] -> input_slack -> output_slack
puts "place: south head inputs, worst slack $input_slack ps"
puts "place: south head ready outputs, worst slack $output_slack ps"

