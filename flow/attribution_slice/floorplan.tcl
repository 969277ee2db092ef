# Attribution slice floorplan
source flow/attribution_slice/settings.tcl
set_thread_count $threads

# read the netlist and views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $thresholds {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform/lef/$master.lef
}
read_libraries $corner
read_verilog $build/synth.v
link_design $design
read_sdc constraints/$design/func.sdc

# Size the core for the netlist after the scan swap, since every flop grows
# into its scan twin there.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    continue
  }
  foreach {plain scan} $scan_twins {
    if {[regexp "^${plain}_(.*)\$" [$master getName] -> flavour]} {
      set master [$db findMaster ${scan}_$flavour]
    }
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core_area [expr {($cell_area + $macro_area) / ($utilization / 100.0)}]
foreach library [$db getLibs] {
  set row_site [$library findSite $site]
  if {$row_site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$row_site getWidth]) / $dbu}]
set row_height [expr {double([$row_site getHeight]) / $dbu}]
set core_width [expr {$site_width * round(sqrt($core_area / $core_aspect) / $site_width / 2) * 2}]
set core_height [expr {$row_height * round($core_width * $core_aspect / $row_height)}]
puts "floorplan: cells [format %.1f $cell_area] um2 with scan twins, macros [format %.1f $macro_area] um2"
puts "floorplan: core [format %.3f $core_width] x [format %.3f $core_height] um"

# make the outline and tracks
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Find the macros by master, in the order of their names, which follows the
# page offset of each entry macro.
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}
set entries [macros_of $entry_master]
set tags [macros_of $tag_master]
if {[llength $entries] != 8 || [llength $tags] != 1} {
  error "floorplan: expected 8 $entry_master and 1 $tag_master, found [llength $entries] and [llength $tags]"
}

# Place the entry macros in two rows at the south edge, away from the pins.
# Each row holds a macro flush with the west edge, a back-to-back pair at the
# centre and a macro flush with the east edge, so that every pin edge (the
# west edge in R0) faces one of two logic channels.
set entry_master_db [$db findMaster $entry_master]
set macro_width [expr {double([$entry_master_db getWidth]) / $dbu}]
set macro_height [expr {double([$entry_master_db getHeight]) / $dbu}]
set centre [expr {$core_margin + $site_width * round($core_width / 2 / $site_width)}]
set columns [list \
  [list $core_margin MY] \
  [list [expr {$centre - $macro_width}] R0] \
  [list $centre MY] \
  [list [expr {$core_margin + $core_width - $macro_width}] R0]]
set row_bottoms [list $core_margin [expr {$core_margin + $row_height * ceil(($macro_height + $macro_row_gap) / $row_height)}]]
foreach name $entries index {0 1 2 3 4 5 6 7} {
  lassign [lindex $columns [expr {$index % 4}]] x orientation
  set y [lindex $row_bottoms [expr {$index / 4}]]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  puts "floorplan: $name at [format %.3f $x] [format %.3f $y] $orientation"
}

# Place the tag macro flush with the west edge above the entry macros, its
# pins facing the tag compare and the pending-line search in the west channel.
set tag_bottom [expr {[lindex $row_bottoms 1] + $row_height * ceil(($macro_height + $macro_row_gap) / $row_height)}]
place_macro -macro_name [lindex $tags 0] -location [list $core_margin $tag_bottom] -orientation MY
puts "floorplan: [lindex $tags 0] at [format %.3f $core_margin] [format %.3f $tag_bottom] MY"

# cut the rows around the macros and place taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Give each interface a stretch of the north edge in proportion to its pins,
# west to east.
set ports {}
set counts {}
set total 0
foreach {group patterns} $pin_groups {
  set members [get_ports $patterns]
  lappend ports $members
  lappend counts [llength $members]
  incr total [llength $members]
}
set edge_begin [expr {$pin_corner_margin}]
set edge_length [expr {$die_width - 2 * $pin_corner_margin}]
set begin $edge_begin
foreach {group patterns} $pin_groups members $ports count $counts {
  set end [expr {$begin + $edge_length * $count / $total}]
  set_io_pin_constraint -pin_names $members -region $pin_edge:[format %.3f $begin]-[format %.3f $end]
  puts "floorplan: $group, $count pins, x [format %.1f $begin] to [format %.1f $end]"
  set begin $end
}
if {$total != [llength [concat [all_inputs] [all_outputs]]]} {
  error "floorplan: the pin groups hold $total of [llength [concat [all_inputs] [all_outputs]]] ports"
}
# Close the stretches under the top's strap columns to pins.
set excluded {}
for {set centre $top_strap_first} {$centre - $top_strap_width / 2 < $die_width} {set centre [expr {$centre + $top_strap_step}]} {
  set begin [expr {max(0.0, $centre - $top_strap_width / 2 - $top_strap_keepout)}]
  set end [expr {min($die_width, $centre + $top_strap_width / 2 + $top_strap_keepout)}]
  lappend excluded -exclude $pin_edge:[format %.3f $begin]-[format %.3f $end]
}
puts "floorplan: [expr {[llength $excluded] / 2}] strap columns of the top closed to pins"
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layers {*}$excluded

# save the checkpoint
write_db $build/floorplan.odb
write_def $build/floorplan.def
puts "floorplan: done"
