# Top level power grid

source [file dirname [info script]]/settings.tcl

# read the floorplan
read_libraries
read_db $build_dir/floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# connect the supplies
add_global_connection -net $supply_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $supply_net -ground $ground_net

# Put one M8 strap of each supply across the channel between the south
# tiers, so that the repeater fields in it reach the mesh without M7 straps
# in the rest of the channels. The first strap of a pair is the ground.
set core [$block getCoreArea]
set crossings [channel_crossings]
lassign [lindex $crossings 0] -> crossing_y0 -> crossing_y1
set pair_centre [expr {($crossing_y0 + $crossing_y1) / 2}]
set m8_offset [expr {fmod($pair_centre - ($m8_width + $m8_spacing) / 2 - [$core yMin] / double($dbu), $m8_pitch)}]
puts [format "pdn: M8 pairs at an offset of %.3f um, centred on y %.3f" $m8_offset $pair_centre]

# Keep the grid of a repeater field 1 um inside its crossing, clear of the
# slices' obstructions, and shift the M7 straps on their track pitch until
# a strap of each supply lies inside every such box.
set crossing_inset 1.0
set grid_boxes [lmap crossing $crossings {
  lmap value $crossing sign {1 1 -1 -1} {expr {$value + $sign * $crossing_inset}}
}]
set m7_track [expr {[[[ord::get_db_tech] findLayer M7] getPitch] / double($dbu)}]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set m7_offset ""
for {set step 0} {$step * $m7_track < $m7_pitch} {incr step} {
  set offset [expr {$step * $m7_track}]
  set fits 1
  foreach box $grid_boxes {
    lassign $box bx0 -> bx1
    set inside 0
    for {set centre [expr {$core_x0 + $offset}]} {$centre < $bx1} {set centre [expr {$centre + $m7_pitch / 2}]} {
      if {$centre - $m7_width / 2 >= $bx0 && $centre + $m7_width / 2 <= $bx1} { incr inside }
    }
    if {$inside < 2} { set fits 0 }
  }
  if {$fits} {
    set m7_offset $offset
    break
  }
}
if {$m7_offset eq ""} {
  puts "pdn: no M7 offset puts both supplies over every repeater field"
  exit 1
}
puts [format "pdn: M7 straps at an offset of %.3f um" $m7_offset]

# cell grid of the spine and the branch, with the mesh over the whole die
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset 1.5
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset 1.5
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# M7 straps over each slice, joined to its M6 supply straps
define_pdn_grid -name slice -macro -cells $slice_master -voltage_domains CORE
add_pdn_stripe -grid slice -layer M7 -width $m7_width -pitch $m7_pitch -offset 2.0
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid slice -layers {M7 M8}

pdngen

# Find the slice fields: below the spine, and west of the branch above it.
# They hold only slices, plain channels and the repeater fields at the
# channel crossings.
set spine_y0 [$core yMin]
set north_y0 [$core yMax]
set slice_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  lappend slice_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$box yMax] < [$core yMax] / 2} {
    set spine_y0 [expr {max($spine_y0, [$box yMax])}]
  } else {
    set north_y0 [expr {min($north_y0, [$box yMin])}]
  }
}
set branch_x0 [$core xMax]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $north_y0} { set branch_x0 [expr {min($branch_x0, [$box xMin])}] }
}

# Bound the fields by the die on their outer sides. The straps next to a
# core edge reach past it by up to half their width, and a sliver kept
# outside a field there would be cut off from the rest of the grid.
set die [$block getDieArea]
set fields [list \
  [list [$die xMin] [$die yMin] [$die xMax] $spine_y0] \
  [list [$die xMin] $north_y0 $branch_x0 [$die yMax]]]

set field_boxes [lmap box $grid_boxes {lmap value $box {expr {round($value * $dbu)}}}]

proc inside_any {boxes x0 y0 x1 y1} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 >= $bx0 && $x1 <= $bx1 && $y0 >= $by0 && $y1 <= $by1} { return 1 }
  }
  return 0
}

proc overlaps_any {boxes x0 y0 x1 y1} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x1 > $bx0 && $x0 < $bx1 && $y1 > $by0 && $y0 < $by1} { return 1 }
  }
  return 0
}

# Cut a field out of a list of rectangles, keeping what lies outside it.
proc cut_out {rects field} {
  lassign $field fx0 fy0 fx1 fy1
  set pieces {}
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    if {![overlaps_any [list $field] {*}$rect]} {
      lappend pieces $rect
      continue
    }
    if {$y0 < $fy0} { lappend pieces [list $x0 $y0 $x1 $fy0] }
    if {$y1 > $fy1} { lappend pieces [list $x0 $fy1 $x1 $y1] }
    set band0 [expr {max($y0, $fy0)}]
    set band1 [expr {min($y1, $fy1)}]
    if {$x0 < $fx0} { lappend pieces [list $x0 $band0 $fx0 $band1] }
    if {$x1 > $fx1} { lappend pieces [list $fx1 $band0 $x1 $band1] }
  }
  return $pieces
}

# Clip the cell grid out of the fields. Its M5 and M6 straps would lie over
# the slices' own M6 supply pins, and the channels must stay free of M7
# straps for the south head nets. Over a slice only its own M7 straps and
# the vias from M6 up stay, and in a channel only the M8 and M9 mesh. The
# repeater fields keep the vias inside their boxes, and the pieces of the
# straps that lie inside a box across their own direction.
# A strap is cut by both fields in turn, because the straps of the west
# spine run on north into the channel beside the branch.
#
# The grid generator runs a slice's M7 straps past its edge to an M8 strap
# or core M6 strap that straddles the edge, so an M7 strap that overlaps a
# slice keeps its part over the slice. Pieces narrower than their layer's
# minimum width are dropped.
set clipped 0
foreach net [list [$block findNet $supply_net] [$block findNet $ground_net]] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        set level [[$via getBottomLayer] getRoutingLevel]
      } else {
        set level [[$box getTechLayer] getRoutingLevel]
      }
      if {$level < 5 || $level > 7} { continue }
      set over_slice [inside_any $slice_boxes $x0 $y0 $x1 $y1]
      if {$over_slice && ([$box isVia] ? $level >= 6 : $level == 7)} { continue }
      if {[$box isVia] && [inside_any $field_boxes $x0 $y0 $x1 $y1]} { continue }
      if {![overlaps_any $fields $x0 $y0 $x1 $y1]} { continue }
      if {![$box isVia]} {
        set pieces [list [list $x0 $y0 $x1 $y1]]
        foreach field $fields { set pieces [cut_out $pieces $field] }
        if {$level == 7} {
          foreach slice_box $slice_boxes {
            lassign $slice_box sx0 sy0 sx1 sy1
            set piece [list [expr {max($x0, $sx0)}] [expr {max($y0, $sy0)}] [expr {min($x1, $sx1)}] [expr {min($y1, $sy1)}]]
            lassign $piece px0 py0 px1 py1
            if {$px1 > $px0 && $py1 > $py0} { lappend pieces $piece }
          }
        }
        set layer [$box getTechLayer]
        set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
        foreach field_box $field_boxes {
          lassign $field_box bx0 by0 bx1 by1
          if {$vertical ? !($x0 >= $bx0 && $x1 <= $bx1) : !($y0 >= $by0 && $y1 <= $by1)} { continue }
          set piece [list [expr {max($x0, $bx0)}] [expr {max($y0, $by0)}] [expr {min($x1, $bx1)}] [expr {min($y1, $by1)}]]
          lassign $piece px0 py0 px1 py1
          if {$px1 > $px0 && $py1 > $py0} { lappend pieces $piece }
        }
        set shape [$box getWireShapeType]
        foreach piece $pieces {
          lassign $piece px0 py0 px1 py1
          if {min($px1 - $px0, $py1 - $py0) < [$layer getWidth]} { continue }
          odb::dbSBox_create $swire $layer {*}$piece $shape
        }
      }
      odb::dbSBox_destroy $box
      incr clipped
    }
  }
}
puts "pdn: $clipped grid shapes clipped out of the slice fields"

# Keep M6 and M7 straps and the vias on them out of a band beyond each
# near slice's pin edge, and M5 straps out of a narrower strip there. The far slices' legs come down there to their
# repeaters in the first spine row, beside the near slice's own pins, and
# the strap ends at the edge left end-of-line and cut spacing markers on
# the legs that an ECO routed again (47 in a trial on b125172's route). The
# rows in the band take their supply over M5 from beyond it.
set pin_band 4.0
set bands {}
set strips {}
dict for {name site} $slice_sites {
  lassign $site column side tier
  if {$tier != 1} { continue }
  set box [[$block findInst $name] getBBox]
  set halo [expr {round($slice_halo * $dbu)}]
  set depth [expr {round($pin_band * $dbu)}]
  set clearance [expr {round($pin_edge_m5_clearance * $dbu)}]
  if {$side eq "south"} {
    lappend bands [list [expr {[$box xMin] - $halo}] [$box yMax] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $depth}]]
    lappend strips [list [expr {[$box xMin] - $halo}] [$box yMax] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $clearance}]]
  } else {
    lappend bands [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $depth}] [expr {[$box xMax] + $halo}] [$box yMin]]
    lappend strips [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $clearance}] [expr {[$box xMax] + $halo}] [$box yMin]]
  }
}
set banded 0
foreach net [list [$block findNet $supply_net] [$block findNet $ground_net]] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      if {![overlaps_any $bands $x0 $y0 $x1 $y1]} { continue }
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        if {[[$via getBottomLayer] getRoutingLevel] in {5 6 7}} {
          odb::dbSBox_destroy $box
          incr banded
        }
        continue
      }
      set layer [$box getTechLayer]
      set level [$layer getRoutingLevel]
      if {$level == 7} {
        set pieces [list [list $x0 $y0 $x1 $y1]]
        foreach band $bands { set pieces [cut_out $pieces $band] }
      } elseif {$level == 5 && [overlaps_any $strips $x0 $y0 $x1 $y1]} {
        # M5 straps stop short of the pin edge, where the pins on M5 come out
        set pieces [list [list $x0 $y0 $x1 $y1]]
        foreach strip $strips { set pieces [cut_out $pieces $strip] }
      } elseif {$level == 6 && [inside_any $bands $x0 [expr {($y0 + $y1) / 2}] $x0 [expr {($y0 + $y1) / 2}]]} {
        # an M6 strap centred in the band goes over the band's width
        set pieces [list [list $x0 $y0 $x1 $y1]]
        foreach band $bands {
          lassign $band bx0 -> bx1
          set pieces [cut_out $pieces [list $bx0 $y0 $bx1 $y1]]
        }
      } else {
        continue
      }
      set shape [$box getWireShapeType]
      foreach piece $pieces {
        lassign $piece px0 py0 px1 py1
        if {min($px1 - $px0, $py1 - $py0) < [$layer getWidth]} { continue }
        odb::dbSBox_create $swire $layer {*}$piece $shape
      }
      odb::dbSBox_destroy $box
      incr banded
    }
  }
}
puts "pdn: $banded grid shapes cut out of [llength $bands] pin edge bands of $pin_band um"

# Drop every strap piece that the clipping left narrower than its strap,
# with the vias and the M3 and M4 via pads on it. The branch's first VSS M5 strap
# straddles the branch edge, and the 0.048 um left of it under the rail
# vias broke M5.AUX.3 (M5 may not bend). The next strap feeds those rails.
set strap_widths [dict create M5 $m5_width M6 $m6_width M7 $m7_width]
set slivers {}
foreach net [list [$block findNet $supply_net] [$block findNet $ground_net]] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} { continue }
      set layer [$box getTechLayer]
      if {![dict exists $strap_widths [$layer getName]]} { continue }
      set across [expr {[$layer getDirection] eq "VERTICAL" ? [$box getDX] : [$box getDY]}]
      if {$across >= round([dict get $strap_widths [$layer getName]] * $dbu)} { continue }
      lappend slivers [list $net [$layer getRoutingLevel] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      odb::dbSBox_destroy $box
    }
  }
}
set dropped_vias 0
foreach sliver $slivers {
  lassign $sliver net level x0 y0 x1 y1
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        set bottom [[$via getBottomLayer] getRoutingLevel]
        set stack [expr {$level == 5 ? {2 3 4 5} : [list [expr {$level - 1}] $level]}]
        if {$bottom ni $stack} { continue }
      } elseif {$level != 5 || [[$box getTechLayer] getRoutingLevel] ni {3 4}} {
        continue
      }
      if {![overlaps_any [list [list $x0 $y0 $x1 $y1]] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} { continue }
      odb::dbSBox_destroy $box
      incr dropped_vias
    }
  }
}
puts "pdn: [llength $slivers] strap slivers dropped, with $dropped_vias vias and pads on them"

# stop on a grid that the clipping left in pieces
foreach net [list $supply_net $ground_net] {
  if {![check_power_grid -net $net]} {
    puts "pdn: $net is not connected"
    exit 1
  }
}
puts "pdn: $supply_net and $ground_net connected"

write_stage pdn
