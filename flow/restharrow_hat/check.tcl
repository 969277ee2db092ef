# Top level floorplan check

source [file dirname [info script]]/settings.tcl

# read the placed design
read_libraries
read_db $::env(TOP_CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc verdict {name ok detail} {
  global failures
  if {$ok} {
    puts "check: PASS $name $detail"
  } else {
    puts "check: FAIL $name $detail"
    incr failures
  }
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# outline and notch
set die [$block getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]
set notch_x [expr {$die_width / 2}]
set notch_y [expr {$die_height / 2}]
set outline {}
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  lappend outline [format "%.3f %.3f" [um $x] [um $y]]
}
set expected [list "0.000 0.000" [format "%.3f 0.000" $die_width] [format "%.3f %.3f" $die_width $notch_y] \
  [format "%.3f %.3f" $notch_x $notch_y] [format "%.3f %.3f" $notch_x $die_height] [format "0.000 %.3f" $die_height]]
verdict outline [expr {[lsort $outline] eq [lsort $expected]}] \
  [format "die %.3f x %.3f with the notch at x %.3f y %.3f" $die_width $die_height $notch_x $notch_y]

# slices on their sites
set slices [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict set slices [$inst getName] [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
}
verdict slice_count [expr {[dict size $slices] == [dict size $slice_sites]}] "[dict size $slices] slices"
dict for {name site} $slice_sites {
  if {![dict exists $slices $name]} {
    verdict orientation_$name 0 "not placed"
    continue
  }
  lassign [dict get $slices $name] x0 y0 x1 y1 orient status
  lassign $site column side tier planned
  verdict orientation_$name [expr {$orient eq $planned && $status in {FIRM FIXED LOCKED}}] "$orient $status, planned $planned"
  set on_side [expr {$side eq "south" ? $y1 < $notch_y : $y0 > $notch_y}]
  verdict side_$name $on_side [format "%s of the spine at %.3f %.3f" $side $x0 $y0]
}

# spine between the slice fields
set spine_y0 0.0
set north_y0 $die_height
set north_x1 0.0
dict for {name box} $slices {
  lassign $box x0 y0 x1 y1
  if {$y1 < $notch_y} { set spine_y0 [expr {max($spine_y0, $y1)}] } else {
    set north_y0 [expr {min($north_y0, $y0)}]
    set north_x1 [expr {max($north_x1, $x1)}]
  }
}

# channels between neighbouring slices and margins to the die edge
set names [dict keys $slices]
set widest 0.0
set channel_count 0
foreach a $names {
  lassign [dict get $slices $a] ax0 ay0 ax1 ay1
  foreach b $names {
    if {$a eq $b} { continue }
    lassign [dict get $slices $b] bx0 by0 bx1 by1
    set gap {}
    if {$bx0 >= $ax1 && $by0 < $ay1 && $by1 > $ay0} { set gap [expr {$bx0 - $ax1}] }
    if {$by0 >= $ay1 && $bx0 < $ax1 && $bx1 > $ax0} { set gap [expr {$by0 - $ay1}] }
    if {$gap eq "" || $gap > 3 * $channel_width_max} { continue }
    incr channel_count
    set widest [expr {max($widest, $gap)}]
    verdict channel_${a}_$b [expr {$gap > 0 && $gap <= $channel_width_max}] [format "%.3f um" $gap]
  }
  if {$ax1 <= $notch_x || $ay1 <= $notch_y} {
    set east [expr {$ay1 <= $notch_y ? $die_width : $notch_x}]
    set margins [list $ax0 $ay0 [expr {$die_height - $ay1}]]
    if {$ax1 > $east - 3 * $edge_margin} { lappend margins [expr {$east - $ax1}] }
    set smallest [tcl::mathfunc::min {*}$margins]
    if {$smallest < 3 * $edge_margin} {
      verdict margin_$a [expr {$smallest >= $edge_margin - 0.001}] [format "%.3f um" $smallest]
    }
  }
}
verdict channels [expr {$channel_count > 0 && $widest <= $channel_width_max}] \
  [format "%d neighbour pairs, widest %.3f um, limit %.1f" $channel_count $widest $channel_width_max]

# Channels are plain wiring, with no cell and no grid on M5 to M7, which
# the south head nets take. The exception is the crossing of each south
# head channel with the channel between the tiers, which holds the
# repeaters of that channel's head nets and a grid for them.
set plain {}
foreach a $names {
  lassign [dict get $slices $a] ax0 ay0 ax1 ay1
  foreach b $names {
    lassign [dict get $slices $b] bx0 by0 bx1 by1
    if {$bx0 > $ax1 && $bx0 - $ax1 <= $channel_width_max && $by0 < $ay1 && $by1 > $ay0} {
      lappend plain [list $ax1 [expr {max($ay0, $by0)}] $bx0 [expr {min($ay1, $by1)}]]
    }
    if {$by0 > $ay1 && $by0 - $ay1 <= $channel_width_max && $bx0 < $ax1 && $bx1 > $ax0} {
      lappend plain [list [expr {max($ax0, $bx0)}] $ay1 [expr {min($ax1, $bx1)}] $by0]
    }
  }
}
set crossings [channel_crossings]
set channel_area [concat $plain $crossings]
proc overlaps {x0 y0 x1 y1 rects} {
  foreach rect $rects {
    lassign $rect rx0 ry0 rx1 ry1
    if {$x1 > $rx0 && $x0 < $rx1 && $y1 > $ry0 && $y0 < $ry1} { return 1 }
  }
  return 0
}

proc inside {x0 y0 x1 y1 rects} {
  set index 0
  foreach rect $rects {
    lassign $rect rx0 ry0 rx1 ry1
    if {$x0 >= $rx0 - 0.001 && $x1 <= $rx1 + 0.001 && $y0 >= $ry0 - 0.001 && $y1 <= $ry1 + 0.001} { return $index }
    incr index
  }
  return -1
}

proc inst_box {inst} {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Sort the cells of the channels: outside the crossings, taps in a
# crossing, and other cells in a crossing.
set cells_in_channels 0
set crossing_cells [lrepeat [llength $crossings] {}]
set crossing_taps [lrepeat [llength $crossings] 0]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { continue }
  set box [inst_box $inst]
  if {![overlaps {*}$box $channel_area]} { continue }
  set index [inside {*}$box $crossings]
  if {$index < 0} {
    incr cells_in_channels
  } elseif {[[$inst getMaster] getName] eq $tap_master || [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    lset crossing_taps $index [expr {[lindex $crossing_taps $index] + 1}]
  } elseif {[regexp {^u_slice_\d+_(clock_buffer|(clock_delay|trim|eco_trim)(_\d+)+)$} [$inst getName]]} {
    continue
  } else {
    lset crossing_cells $index [concat [lindex $crossing_cells $index] [list $inst]]
  }
}
verdict channels_plain [expr {$cells_in_channels == 0}] \
  "$cells_in_channels cells in [llength $plain] channels outside the [llength $crossings] crossings"

# Every net of a south head port must run from its pin to one repeater in
# the crossing of its channel, and from there to one cell in the spine, and
# the crossing must hold nothing else but taps.
set channel 0
foreach heads $south_heads {
  set crossing [lindex $crossings $channel]
  set repeaters {}
  set wrong {}
  foreach head $heads {
    foreach bterm [$block getBTerms] {
      if {![string match ${head}_* [$bterm getName]]} { continue }
      set port_cells [lmap iterm [[$bterm getNet] getITerms] {$iterm getInst}]
      set repeater [lindex $port_cells 0]
      if {[llength $port_cells] != 1 || [inside {*}[inst_box $repeater] [list $crossing]] != 0} {
        lappend wrong [$bterm getName]
        continue
      }
      set far {}
      foreach iterm [$repeater getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $net eq [$bterm getNet]} { continue }
        foreach other [$net getITerms] {
          if {[$other getInst] ne $repeater} { lappend far [$other getInst] }
        }
      }
      if {[llength $far] != 1 || [lindex [inst_box [lindex $far 0]] 1] < $spine_y0} {
        lappend wrong [$bterm getName]
        continue
      }
      lappend repeaters $repeater
    }
  }
  set others [llength [lmap inst [lindex $crossing_cells $channel] {
    if {$inst in $repeaters} { continue } else { set inst }
  }]]
  verdict crossing_$channel [expr {[llength $wrong] == 0 && $others == 0 && [llength $repeaters] > 0}] \
    [format "%d repeaters of %s, %d taps and fill, %d other cells, %d nets off the plan%s" [llength $repeaters] [join $heads { and }] \
      [lindex $crossing_taps $channel] $others [llength $wrong] [expr {[llength $wrong] ? " (first [lindex $wrong 0])" : ""}]]
  incr channel
}

# grid shapes on M5 to M7 in the channels, outside the crossings
set straps_in_channels 0
set straps_in_crossings 0
foreach net [$block getNets] {
  if {![$net isSpecial]} { continue }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} { continue }
      set level [[$box getTechLayer] getRoutingLevel]
      if {$level < 5 || $level > 7} { continue }
      set rect [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
      if {![overlaps {*}$rect $channel_area]} { continue }
      if {[inside {*}$rect $crossings] >= 0} { incr straps_in_crossings } else { incr straps_in_channels }
    }
  }
}
verdict channel_straps [expr {$straps_in_channels == 0}] \
  "$straps_in_channels grid shapes on M5 to M7 in channels outside the crossings, $straps_in_crossings inside them"

# Find the channel beside the branch, between the north slices and the
# first row of the branch. The spine's cell grid runs on north into it if
# the clipping misses a strap.
set branch_x0 $die_width
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [$box yMin]] >= $north_y0} { set branch_x0 [expr {min($branch_x0, [um [$box xMin]])}] }
}
set branch_channel [list $north_x1 $north_y0 $branch_x0 $die_height]

# count cells beside the branch
set branch_cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { continue }
  if {[overlaps {*}[inst_box $inst] [list $branch_channel]]} { incr branch_cells }
}

# Count grid shapes on M5 to M7 beside the branch, vias among them. An M4-M5
# via that straddles the first row's edge is counted apart, because the rail
# stacks on the first M5 strap of the branch overhang that edge by 0.072 um.
set branch_shapes 0
set edge_vias 0
foreach net [$block getNets] {
  if {![$net isSpecial]} { continue }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        set level [[$via getBottomLayer] getRoutingLevel]
      } else {
        set level [[$box getTechLayer] getRoutingLevel]
      }
      if {$level < 4 || $level > 7} { continue }
      if {![overlaps [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [list $branch_channel]]} { continue }
      if {[$box isVia] && $level == 4 && [um [$box xMax]] > $branch_x0} { incr edge_vias } else { incr branch_shapes }
    }
  }
}
verdict branch_channel [expr {$branch_x0 > $north_x1 && $branch_cells == 0 && $branch_shapes == 0}] \
  [format "%d cells, %d grid shapes on M5 to M7 in the channel from x %.3f to %.3f above y %.3f, %d M4-M5 vias at its edge" \
    $branch_cells $branch_shapes $north_x1 $branch_x0 $north_y0 $edge_vias]

# collect the M7 straps of both supplies
set m7_layer [[ord::get_db_tech] findLayer M7]
set m7_straps [dict create $supply_net {} $ground_net {}]
foreach net_name [list $supply_net $ground_net] {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { continue }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m7_layer} { continue }
      dict lappend m7_straps $net_name [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
}

# Count the straps over each slice by their x span. A strap counts when its
# pieces cover half the slice height, so a stub left at an edge does not
# stand in for a lost strap.
set strap_counts [dict create]
dict for {name box} $slices {
  lassign $box sx0 sy0 sx1 sy1
  foreach net_name [list $supply_net $ground_net] {
    set cover [dict create]
    foreach rect [dict get $m7_straps $net_name] {
      lassign $rect x0 y0 x1 y1
      if {$x0 < $sx0 - 0.001 || $x1 > $sx1 + 0.001} { continue }
      set length [expr {min($y1, $sy1) - max($y0, $sy0)}]
      if {$length <= 0} { continue }
      set span [format "%.3f %.3f" $x0 $x1]
      dict set cover $span [expr {[dict exists $cover $span] ? [dict get $cover $span] + $length : $length}]
    }
    set count 0
    dict for {span length} $cover {
      if {$length >= ($sy1 - $sy0) / 2} { incr count }
    }
    dict set strap_counts $name $net_name $count
  }
}

# compare every slice with the most straps seen
set same 1
set summary {}
set short {}
foreach net_name [list $supply_net $ground_net] {
  set counts [lmap name [dict keys $strap_counts] {dict get $strap_counts $name $net_name}]
  if {[llength $counts] == 0} { set counts 0 }
  set least [tcl::mathfunc::min {*}$counts]
  set most [tcl::mathfunc::max {*}$counts]
  if {$least != $most || $least < 1} { set same 0 }
  lappend summary [expr {$least == $most ? "$net_name $most" : "$net_name $least to $most"}]
  dict for {name supplies} $strap_counts {
    set count [dict get $supplies $net_name]
    if {$count < $most} { lappend short "$name $net_name $count" }
  }
}
verdict slice_straps [expr {[dict size $strap_counts] > 0 && $same}] \
  "[join $summary {, }] M7 straps over the [dict size $strap_counts] slices[expr {[llength $short] ? " (short: [join $short {, }])" : ""}]"

# Check that no slice signal pin lies under an M7 strap over its slice,
# widened by the keep-out of the slice pin plan. A far leg that comes down
# on M7 to such a pin has to go round the strap. The keep-out is read from
# the slice settings, which place the pins by it.
set slice_settings flow/attribution_slice/settings.tcl
set strap_keepout ""
if {[file readable $slice_settings]} {
  regexp -line {^set top_strap_keepout ([0-9.]+)} [exec cat $slice_settings] -> strap_keepout
}
set pins_checked 0
set pins_under 0
set under_by_slice {}
set bare_slices 0
if {$strap_keepout ne ""} {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    lassign [dict get $slices [$inst getName]] sx0 sy0 sx1 sy1
    set spans {}
    foreach net_name [list $supply_net $ground_net] {
      foreach rect [dict get $m7_straps $net_name] {
        lassign $rect x0 y0 x1 y1
        if {$x1 > $sx0 && $x0 < $sx1 && $y1 > $sy0 && $y0 < $sy1} { lappend spans [list $x0 $x1] }
      }
    }
    if {[llength $spans] == 0} {
      incr bare_slices
      continue
    }
    set transform [$inst getTransform]
    set under_here 0
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} { continue }
      incr pins_checked
      set under 0
      foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
          set rect [odb::Rect [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          $transform apply $rect
          set px0 [um [$rect xMin]]
          set px1 [um [$rect xMax]]
          foreach span $spans {
            lassign $span x0 x1
            if {$px1 > $x0 - $strap_keepout + 0.0005 && $px0 < $x1 + $strap_keepout - 0.0005} { set under 1 }
          }
        }
      }
      if {$under} { incr under_here }
    }
    incr pins_under $under_here
    if {$under_here > 0} { lappend under_by_slice "[$inst getName] $under_here" }
  }
}
set keepout_text [expr {$strap_keepout ne "" ? "$strap_keepout um" : "a keep-out unread from $slice_settings"}]
verdict pins_off_straps [expr {$strap_keepout ne "" && $pins_checked > 0 && $bare_slices == 0 && $pins_under == 0}] \
  [format "%d of %d slice signal pins under M7 straps widened by %s, %d slices without straps%s" \
    $pins_under $pins_checked $keepout_text $bare_slices \
    [expr {[llength $under_by_slice] ? " ([join $under_by_slice {, }])" : ""}]]

# notch empty
set notch [list $notch_x $notch_y $die_width $die_height]
set in_notch 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[overlaps [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [list $notch]]} { incr in_notch }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[overlaps [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [list $notch]]} { incr in_notch }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[overlaps [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [list $notch]]} { incr in_notch }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[overlaps [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [list $notch]]} { incr in_notch }
    }
  }
}
verdict notch_empty [expr {$in_notch == 0}] "$in_notch cells, rows, grid shapes or pins in the notch"

# pins on their planned edges
set corner_reach 60.0
proc pin_group {name patterns rule} {
  global block dbu
  set count 0
  set wrong {}
  foreach pattern $patterns {
    foreach bterm [$block getBTerms] {
      if {![string match $pattern [$bterm getName]]} { continue }
      incr count
      set box [$bterm getBBox]
      set x0 [um [$box xMin]]
      set y0 [um [$box yMin]]
      set x1 [um [$box xMax]]
      set y1 [um [$box yMax]]
      set pins [$bterm getBPins]
      set layer [expr {[llength $pins] ? [[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] : "NULL"}]
      set layer [expr {$layer eq "NULL" ? "" : [$layer getName]}]
      if {![expr $rule]} { lappend wrong [$bterm getName] }
    }
  }
  verdict pins_$name [expr {$count > 0 && [llength $wrong] == 0}] \
    "$count pins, [llength $wrong] off their edge[expr {[llength $wrong] ? " (first [lindex $wrong 0])" : ""}]"
}
set notch_reach [expr {$pin_inset + 0.2}]
pin_group west_heads [lmap head $west_heads {string cat $head _*}] \
  {$x0 == 0 && $y0 >= $::spine_y0 && $y1 <= $::north_y0 && $layer in $::west_pin_layers}

# The south head pairs take the vertical channels of the south field, west
# to east.
set channels {}
foreach rect $plain {
  lassign $rect x0 y0 x1 y1
  if {$y1 <= $spine_y0 && $y1 - $y0 > $channel_width_max} { lappend channels [list $x0 $x1] }
}
set channels [lsort -unique -real -index 0 $channels]
verdict south_channels [expr {[llength $channels] == [llength $south_heads]}] \
  "[llength $channels] channels for [llength $south_heads] pairs of south heads"
set channel 0
foreach heads $south_heads {
  lassign [lindex $channels $channel] cx0 cx1
  if {$cx0 eq ""} { break }
  pin_group south_heads_$channel [lmap head $heads {string cat $head _*}] \
    "\$y0 == 0 && \$x0 >= $cx0 && \$x1 <= $cx1 && \$layer in {$south_pin_layers}"
  incr channel
}
pin_group table_requests {table_req_*} \
  {$y1 <= $::notch_y && $y1 >= $::notch_y - $::notch_reach && $x0 >= $::notch_x && $layer eq $::notch_south_layer}
pin_group table_responses {table_rsp_* clk rst_n} \
  {$x1 <= $::notch_x && $x1 >= $::notch_x - $::notch_reach && $y0 >= $::notch_y && $y1 <= $::notch_y + $::corner_reach && $layer eq $::notch_west_layer}
pin_group north {hint_* s_axi_* scan_*} \
  {$y1 == $::die_height && $x1 <= $::notch_x && $layer in $::north_pin_layers}

# routing layers against the limits
set limits [open signoff/restharrow_hat.limits.toml]
set text [read $limits]
close $limits
regexp {top_layer = "(M[0-9])"} $text -> top_layer
regexp {top_supply_layer = "(M[0-9])"} $text -> top_supply_layer
lassign [split $signal_layers -] lowest highest
verdict signal_layers [expr {[info exists top_layer] && $highest eq $top_layer && [lindex [split $clock_layers -] 1] eq $top_layer}] \
  "signals $signal_layers, clocks $clock_layers, limit [expr {[info exists top_layer] ? $top_layer : {unread}}]"
set highest_pin 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set highest_pin [expr {max($highest_pin, [[$box getTechLayer] getRoutingLevel])}]
    }
  }
}
set tech [ord::get_db_tech]
verdict pin_layers [expr {[info exists top_layer] && $highest_pin <= [[$tech findLayer $top_layer] getRoutingLevel]}] \
  "highest pin layer M$highest_pin"
set supply_top 0
foreach net [list [$block findNet $supply_net] [$block findNet $ground_net]] {
  if {$net eq "NULL"} { continue }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} { set supply_top [expr {max($supply_top, [[$box getTechLayer] getRoutingLevel])}] }
    }
  }
}
verdict supply_layers [expr {[info exists top_supply_layer] && "M$supply_top" eq $top_supply_layer}] \
  "grid up to M$supply_top, limit [expr {[info exists top_supply_layer] ? $top_supply_layer : {unread}}]"

# Check that no strap piece on M5 to M7 is narrower than its strap. A
# sliver that the clipping leaves at a field edge breaks the deck's rules
# there (M5.AUX.3 on the branch's first M5 strap).
set strap_widths [dict create M5 $m5_width M6 $m6_width M7 $m7_width]
set slivers {}
foreach net_name [list $supply_net $ground_net] {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} { continue }
      set layer [$box getTechLayer]
      if {![dict exists $strap_widths [$layer getName]]} { continue }
      set across [um [expr {[$layer getDirection] eq "VERTICAL" ? [$box getDX] : [$box getDY]}]]
      if {$across < [dict get $strap_widths [$layer getName]] - 0.0005} {
        lappend slivers [format "%s %s %.3f um wide at (%.3f, %.3f)" $net_name [$layer getName] $across [um [$box xMin]] [um [$box yMin]]]
      }
    }
  }
}
verdict grid_slivers [expr {[llength $slivers] == 0}] \
  "[llength $slivers] strap pieces narrower than their strap[expr {[llength $slivers] ? ": [join [lrange $slivers 0 3] {; }]" : ""}]"

# Check that every input port meets only buffers or inverters (a port
# buffer, a south head repeater or a clock tree's root), and that a buffer
# or an inverter drives every output port.
set bare {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} { continue }
  foreach iterm [$net getITerms] {
    if {[$bterm getIoType] eq "OUTPUT" && ![$iterm isOutputSignal]} { continue }
    set master [[[$iterm getInst] getMaster] getName]
    if {![regexp {^(BUF|INV)} $master]} {
      lappend bare "[$bterm getName] at [[$iterm getInst] getName]"
      break
    }
  }
}
verdict port_buffers [expr {[llength $bare] == 0}] \
  "[llength $bare] ports meet logic with no buffer[expr {[llength $bare] ? ": [join [lrange $bare 0 3] {; }]" : ""}]"

# Check that every buffer and inverter drives something. Repairs that move
# a buffer's loads to other drivers can leave it idle.
set idle {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![regexp {^(BUF|INV)} [$master getName]]} { continue }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || ([llength [$net getITerms]] < 2 && [llength [$net getBTerms]] == 0)} {
    lappend idle [$inst getName]
  }
}
verdict idle_buffers [expr {[llength $idle] == 0}] \
  "[llength $idle] buffers or inverters drive nothing[expr {[llength $idle] ? ": [join [lrange $idle 0 3] {, }]" : ""}]"

# Once stitched, check that each of the top's chains runs from its scan
# input to the scan output of the same bit, on one clock, that the chains of
# a clock take every scan flop of that clock once, and that no chain ends on
# a synchronizer's first stage. The slice chains run inside the slices.
if {[$block findNet scan_32_in] ne "NULL"} {
  source flow/scan_chains.tcl
  set flops_of_clock {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict incr flops_of_clock [flop_clock $inst]
    }
  }
  set covered {}
  foreach chain [trace_chains] {
    lassign $chain port flops end
    regexp {\[(\d+)\]} $port -> bit
    if {$bit < 32} { continue }
    set expected [string map {scan_in scan_out} $port]
    set clocks [lsort -unique [lmap name $flops {flop_clock [$block findInst $name]}]]
    verdict chain_$bit [expr {$end eq $expected && [llength $clocks] == 1 && ![regexp $first_stage_pattern [lindex $flops end]]}] \
      "[llength $flops] flops on [join $clocks {, }], ends at $end"
    if {[llength $clocks] == 1} {
      dict incr covered [lindex $clocks 0] [llength $flops]
    }
  }
  dict for {clock count} $flops_of_clock {
    set taken [expr {[dict exists $covered $clock] ? [dict get $covered $clock] : 0}]
    verdict chains_$clock [expr {$taken == $count}] "$taken of $count scan flops on chains"
  }
}

if {$failures > 0} {
  puts "check: $failures checks failed"
  exit 1
}
puts "check: all checks passed"
