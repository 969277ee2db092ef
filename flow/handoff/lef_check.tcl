# Read-back of the abstracts

set handoff $::env(HANDOFF_DIR)
set lef_dir $::env(PLATFORM_DIR)/lef
lassign $::env(HANDOFF_NOTCH) notch_x0 notch_y0 notch_x1 notch_y1
set failures 0

proc verdict {name ok detail} {
  global failures
  if {$ok} {
    puts "lef-check: PASS $name $detail"
  } else {
    puts "lef-check: FAIL $name $detail"
    incr failures
  }
}

# read the kit and both abstracts into a fresh session
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $handoff/lef/attribution_slice.lef
read_lef $handoff/lef/restharrow_hat.lef
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# find both blocks
foreach name {attribution_slice restharrow_hat} {
  set master [$db findMaster $name]
  set found [expr {$master ne "NULL" && $master ne ""}]
  verdict $name $found [expr {$found ? [format "%s %.3f x %.3f um, %d pins" [$master getType] \
    [um [$master getWidth]] [um [$master getHeight]] [$master getMTermCount]] : "not read"}]
  if {!$found} {
    puts "lef-check: $failures failed"
    exit 1
  }
}
set master [$db findMaster restharrow_hat]
set width [um [$master getWidth]]
set height [um [$master getHeight]]
set notch_area [expr {($notch_x1 - $notch_x0) * ($notch_y1 - $notch_y0)}]
verdict notch_corner [expr {abs($notch_x1 - $width) < 0.001 && abs($notch_y1 - $height) < 0.001}] \
  "notch x $notch_x0..$notch_x1 y $notch_y0..$notch_y1 in the box $width x $height"

# Return the overlap area of a box with the notch, in um2.
proc notch_overlap {x0 y0 x1 y1} {
  global notch_x0 notch_y0 notch_x1 notch_y1
  set dx [expr {min($x1, $notch_x1) - max($x0, $notch_x0)}]
  set dy [expr {min($y1, $notch_y1) - max($y0, $notch_y0)}]
  return [expr {$dx > 0 && $dy > 0 ? $dx * $dy : 0.0}]
}

# sum the obstructions of each layer and what of them lies in the notch
foreach layer [[$db getTech] getLayers] {
  set name [$layer getName]
  set count($name) 0
  set area($name) 0.0
  set in_notch($name) 0.0
}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {um $value}] x0 y0 x1 y1
  incr count($layer)
  set area($layer) [expr {$area($layer) + ($x1 - $x0) * ($y1 - $y0)}]
  set in_notch($layer) [expr {$in_notch($layer) + [notch_overlap $x0 $y0 $x1 $y1]}]
}

# every routing layer up to M7 blocked over the L, the notch free
set outline_area [expr {$width * $height - $notch_area}]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  verdict obstruction_$layer [expr {abs($area($layer) - $outline_area) < 0.01 && $in_notch($layer) == 0.0}] \
    [format "%.1f um2 blocked of the L's %.1f, %.1f um2 in the notch" $area($layer) $outline_area $in_notch($layer)]
}

# M8 blocked at the straps only, M9 and above left to the supply pins
verdict obstruction_M8 [expr {$count(M8) > 0 && $area(M8) < 0.5 * $outline_area && $in_notch(M8) == 0.0}] \
  [format "%d straps, %.1f um2" $count(M8) $area(M8)]
foreach layer {M9 Pad} {
  verdict obstruction_$layer [expr {$count($layer) == 0}] "$count($layer) shapes"
}

# Return the edge of the L that a pin box lies on, or "none".
proc pin_edge {x0 y0 x1 y1} {
  global width height notch_x0 notch_y0
  set reach 0.2
  if {$x0 <= $reach} { return west }
  if {$y0 <= $reach} { return south }
  if {$x1 >= $width - $reach && $y1 <= $notch_y0} { return east }
  if {$y1 >= $height - $reach && $x1 <= $notch_x0} { return north }
  if {abs($y1 - $notch_y0) <= $reach && $x0 >= $notch_x0} { return notch_south }
  if {abs($x1 - $notch_x0) <= $reach && $y0 >= $notch_y0} { return notch_west }
  return none
}

# signal pins on the edges of the L and on M4 to M7, supply pins on M9
set edges {}
set strays {}
set supplies {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {um $value}] x0 y0 x1 y1
      if {[$mterm getSigType] in {POWER GROUND}} {
        if {$layer eq "M9" && [notch_overlap $x0 $y0 $x1 $y1] == 0.0} {
          dict incr supplies $name
        } else {
          lappend strays "$name on $layer"
        }
        continue
      }
      set edge [pin_edge $x0 $y0 $x1 $y1]
      if {$edge eq "none" || $layer ni {M4 M5 M6 M7}} {
        lappend strays [format "%s on %s at %.3f %.3f" $name $layer $x0 $y0]
      } else {
        dict incr edges $edge
      }
    }
  }
}
verdict pin_edges [expr {[llength $strays] == 0}] "[join [lmap {edge pins} $edges {list $edge $pins}] {, }]"
foreach stray [lrange $strays 0 9] {
  puts "lef-check: stray pin $stray"
}
verdict supply_pins [expr {[dict exists $supplies VDD] && [dict exists $supplies VSS]}] \
  "[join [lmap {name straps} $supplies {list $name $straps}] {, }] straps on M9"

puts "lef-check: $failures failed"
exit [expr {$failures > 0}]
