# Top level floorplan

source [file dirname [info script]]/settings.tcl

# read the design
read_libraries
read_verilog $netlist
link_design $design
read_sdc $sdc_file
puts "floorplan: design linked, [llength [get_cells *]] instances"

# measure the slice
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [$db findMaster $slice_master]
set slice_width [expr {[$master getWidth] / double($dbu)}]
set slice_height [expr {[$master getHeight] / double($dbu)}]
puts [format "floorplan: slice %.3f x %.3f um" $slice_width $slice_height]

# Put the slices on the common grid of the M3 and M5 tracks, so that every
# copy, mirrored or not, has its pins on track.
set track_grid 0.144
set slice_x0 [expr {ceil($edge_margin / $track_grid) * $track_grid}]
set column_pitch [expr {round(($slice_width + $channel_width) / $track_grid) * $track_grid}]

# Size the outline from the slices. Three columns set the width, and two
# tiers, a channel and the east spine set the south half. The notch is a
# quarter of the bounding box, so the die is twice as tall as the notch's
# south edge.
set die_width [expr {2 * $slice_x0 + 2 * $column_pitch + $slice_width}]
set notch_y [expr {$edge_margin + 2 * $slice_height + $channel_width + $spine_height_east}]
set die_height [expr {2 * $notch_y}]
set notch_x [expr {$die_width / 2}]
puts [format "floorplan: die %.3f x %.3f um, notch x %.3f..%.3f y %.3f..%.3f" \
  $die_width $die_height $notch_x $die_width $notch_y $die_height]

# Make the L-shaped die and core. The core reaches half a micron past the
# slice field, so that snapping to rows and sites never cuts into it.
set die_polygon [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height]
set core_margin [expr {$edge_margin - 0.5}]
set core_polygon [list $core_margin $core_margin [expr {$die_width - $core_margin}] $core_margin \
  [expr {$die_width - $core_margin}] [expr {$notch_y - $core_margin}] \
  [expr {$notch_x - $core_margin}] [expr {$notch_y - $core_margin}] \
  [expr {$notch_x - $core_margin}] [expr {$die_height - $core_margin}] \
  $core_margin [expr {$die_height - $core_margin}]]
initialize_floorplan -die_area $die_polygon -core_area $core_polygon -site $site
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# take the core as snapped to the rows and sites
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set core_notch_x [expr {$notch_x - $core_margin}]
set core_notch_y [expr {$notch_y - $core_margin}]
puts [format "floorplan: core %.3f %.3f %.3f %.3f" $core_x0 $core_y0 $core_x1 $core_y1]

# Place the slices on their sites. A north slice mirrors its south partner
# across the notch's south edge.
foreach inst [lsort [get_cells u_slice_*]] {
  set name [get_name $inst]
  lassign [dict get $slice_sites $name] column side tier orient
  set x [expr {$slice_x0 + $column * $column_pitch}]
  set y [expr {$edge_margin + (2 - $tier) * ($slice_height + $channel_width)}]
  if {$side eq "north"} {
    set y [expr {2 * $notch_y - $y - $slice_height}]
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  set box [[$block findInst $name] getBBox]
  puts [format "floorplan: %s %s at %.3f %.3f" $name $orient \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# Find the spine and the branch from the placed slices. The spine runs from
# the south slices up to the notch, and west of the notch up to the north
# slices. The branch lies between the north slices and the notch.
set spine_y0 0
set north_y0 $die_height
set north_x1 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  if {$y1 < $notch_y} {
    set spine_y0 [expr {max($spine_y0, $y1)}]
  } else {
    set north_y0 [expr {min($north_y0, $y0)}]
    set north_x1 [expr {max($north_x1, $x1)}]
  }
}
set branch_x0 [expr {$north_x1 + $channel_width}]
set cell_regions [list \
  [list $core_x0 [expr {$spine_y0 + $slice_halo}] $core_x1 $core_notch_y] \
  [list $core_x0 $core_notch_y $core_notch_x [expr {$north_y0 - $slice_halo}]] \
  [list $branch_x0 [expr {$north_y0 - $slice_halo}] $core_notch_x $core_y1]]
puts [format "floorplan: spine %.3f..%.3f east, to %.3f west; branch %.3f..%.3f wide %.3f" \
  $spine_y0 $notch_y $north_y0 $branch_x0 $notch_x [expr {$notch_x - $branch_x0}]]

# Give each south head channel a small field of rows where it crosses the
# channel between the south tiers. An exclusive region over it admits only
# the repeaters of that channel's head nets, which the placement adds.
set index 0
foreach crossing [channel_crossings] {
  set field [lmap value $crossing sign {1 1 -1 -1} {expr {$value + $sign * $slice_halo}}]
  lappend cell_regions $field
  set region [odb::dbRegion_create $block south_repeaters_$index]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}[lmap value $field {expr {round($value * $dbu)}}]
  odb::dbGroup_create $region south_repeaters_$index
  puts [format "floorplan: repeater field %d at %.3f %.3f %.3f %.3f" $index {*}$field]
  incr index
}

# Cut the rows to the spine, the branch and the repeater fields. The rest of
# the channels and the ground under the slices keep no rows, so they stay
# plain wiring and need no taps.
set kept 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_y0 [$box yMin]
  set row_y1 [$box yMax]
  set row_x0 [$box xMin]
  set site_master [$row getSite]
  set site_width [$site_master getWidth]
  set orient [$row getOrient]
  set name [$row getName]
  odb::dbRow_destroy $row
  foreach region $cell_regions {
    lassign [lmap value $region {expr {round($value * $dbu)}}] x0 y0 x1 y1
    if {$row_y0 < $y0 || $row_y1 > $y1} { continue }
    set first [expr {int(ceil(($x0 - $row_x0) / double($site_width)))}]
    set last [expr {int(floor(($x1 - $row_x0) / double($site_width)))}]
    if {$last - $first < 1} { continue }
    odb::dbRow_create $block ${name}_$kept $site_master [expr {$row_x0 + $first * $site_width}] \
      $row_y0 $orient HORIZONTAL [expr {$last - $first}] $site_width
    incr kept
  }
}
puts "floorplan: $kept rows in the spine, the branch and the repeater fields"

# block the north channel beside the branch
create_blockage -region [list $north_x1 $north_y0 $branch_x0 $core_y1]

# insert taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $slice_halo -halo_width_y $slice_halo

# Place a bus of ports one by one along an edge of the notch. The pins stop
# short of the notch edge, because the router counts the notch as an
# obstruction and a pin that touches it is a short.
proc place_notch_pins {ports layer_name edge fixed start} {
  global pin_inset pin_pitch_tracks block dbu
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set tracks [expr {$edge eq "south" ? [$grid getGridX] : [$grid getGridY]}]
  set width [expr {[$layer getWidth] / double($dbu)}]
  set length [expr {max(0.1, [$layer getArea] / double($dbu * $dbu) / $width)}]
  set index 0
  while {[lindex $tracks $index] < round($start * $dbu)} { incr index }
  foreach port $ports {
    set along [expr {[lindex $tracks $index] / double($dbu)}]
    set across [expr {$fixed - $pin_inset - $length / 2}]
    if {$edge eq "south"} {
      place_pin -pin_name $port -layer $layer_name -location [list $along $across] -pin_size [list $width $length]
    } else {
      place_pin -pin_name $port -layer $layer_name -location [list $across $along] -pin_size [list $length $width]
    }
    incr index $pin_pitch_tracks
  }
  return [format "%.3f" $along]
}

proc port_names {pattern} {
  return [lmap port [get_ports $pattern] {get_property $port name}]
}

# table requests on the notch south edge, from the inner corner east
set request_ports [lsort -dictionary [port_names table_req_*]]
set end [place_notch_pins $request_ports $notch_south_layer south $notch_y [expr {$notch_x + $notch_pin_start}]]
puts "floorplan: [llength $request_ports] table request pins on the notch south edge to x $end"

# clock, reset and table responses on the notch west edge, from the inner corner north
set response_ports [concat clk rst_n [lsort -dictionary [port_names table_rsp_*]]]
set end [place_notch_pins $response_ports $notch_west_layer west $notch_x [expr {$notch_y + $notch_pin_start}]]
puts "floorplan: [llength $response_ports] clock, reset and table response pins on the notch west edge to y $end"

# heads 0 to 3 on the west edge at the spine
set spine_west_y1 [expr {$north_y0 - $slice_halo}]
foreach head $west_heads {
  set_io_pin_constraint -pin_names [get_ports ${head}_*] -region left:[expr {$spine_y0 + $slice_halo}]-$spine_west_y1
}

# Put heads 4 to 7 on the south edge, two in each channel between the
# columns, a little inside it so that no pin shape reaches past a slice edge.
set channel 0
foreach heads $south_heads {
  set x0 [expr {$slice_x0 + $channel * $column_pitch + $slice_width + $pin_edge_clearance}]
  set x1 [expr {$slice_x0 + ($channel + 1) * $column_pitch - $pin_edge_clearance}]
  set names {}
  foreach head $heads { lappend names {*}[port_names ${head}_*] }
  set_io_pin_constraint -pin_names $names -region bottom:$x0-$x1
  incr channel
}

# hints and configuration above the branch, scan along the rest of the north edge
set branch_ports [get_ports {hint_* s_axi_*}]
set_io_pin_constraint -pin_names $branch_ports -region top:$branch_x0-[expr {$notch_x - $pin_edge_clearance}]
set_io_pin_constraint -pin_names [get_ports scan_*] -region top:$slice_x0-$north_x1

place_pins -hor_layers $west_pin_layers -ver_layers [lsort -unique [concat $south_pin_layers $north_pin_layers]] \
  -corner_avoidance 0

write_stage floorplan
