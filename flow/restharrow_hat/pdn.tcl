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

# cell grid of the spine and the branch, with the mesh over the whole die
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset 1.5
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset 1.5
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch -offset 4.0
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
# They hold no cells, only slices and plain channels.
set core [$block getCoreArea]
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
set fields [list \
  [list [$core xMin] [$core yMin] [$core xMax] $spine_y0] \
  [list [$core xMin] $north_y0 $branch_x0 [$core yMax]]]

proc inside_slice {x0 y0 x1 y1} {
  foreach box $::slice_boxes {
    lassign $box sx0 sy0 sx1 sy1
    if {$x0 >= $sx0 && $x1 <= $sx1 && $y0 >= $sy0 && $y1 <= $sy1} { return 1 }
  }
  return 0
}

# Clip the cell grid out of the fields. Its M5 and M6 straps would lie over
# the slices' own M6 supply pins, and the channels must stay free of M7
# straps for the south head nets. Over a slice only its own M7 straps and
# the vias from M6 up stay, and in a channel only the M8 and M9 mesh.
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
      set over_slice [inside_slice $x0 $y0 $x1 $y1]
      if {$over_slice && ([$box isVia] ? $level >= 6 : $level == 7)} { continue }
      foreach field $fields {
        lassign $field fx0 fy0 fx1 fy1
        if {$x1 <= $fx0 || $x0 >= $fx1 || $y1 <= $fy0 || $y0 >= $fy1} { continue }
        if {![$box isVia]} {
          set layer [$box getTechLayer]
          set shape [$box getWireShapeType]
          set pieces {}
          if {$y0 < $fy0} { lappend pieces [list $x0 $y0 $x1 $fy0] }
          if {$y1 > $fy1} { lappend pieces [list $x0 $fy1 $x1 $y1] }
          set band0 [expr {max($y0, $fy0)}]
          set band1 [expr {min($y1, $fy1)}]
          if {$x0 < $fx0} { lappend pieces [list $x0 $band0 $fx0 $band1] }
          if {$x1 > $fx1} { lappend pieces [list $fx1 $band0 $x1 $band1] }
          foreach piece $pieces {
            odb::dbSBox_create $swire $layer {*}$piece $shape
          }
        }
        odb::dbSBox_destroy $box
        incr clipped
        break
      }
    }
  }
}
puts "pdn: $clipped grid shapes clipped out of the slice fields"

# stop on a grid that the clipping left in pieces
foreach net [list $supply_net $ground_net] {
  if {![check_power_grid -net $net]} {
    puts "pdn: $net is not connected"
    exit 1
  }
}
puts "pdn: $supply_net and $ground_net connected"

write_stage pdn
