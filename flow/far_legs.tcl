# Far slice legs and strap columns

# keep the thread count of the command line, which the settings raise
set session_threads [ord::thread_count]
source [file dirname [info script]]/restharrow_hat/settings.tcl
set_thread_count $session_threads

# stop on anything that can't be measured
proc fail {message} {
  puts "far-legs: $message"
  exit 1
}

# read the top
foreach name {FAR_LEGS_DB FAR_LEGS_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set database $::env(FAR_LEGS_DB)
if {![file readable $database]} { fail "no database $database" }
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "no block in $database" }
set dbu [$block getDbUnitsPerMicron]
puts "far-legs: read $database"

# The slice floorplan keeps its pins this far from the top's strap columns,
# so the value is read from the slice settings rather than typed again.
set slice_settings [file dirname [info script]]/attribution_slice/settings.tcl
if {![file readable $slice_settings]
    || ![regexp -line {^set top_strap_keepout ([0-9.]+)} [exec cat $slice_settings] -> keepout]} {
  fail "no top_strap_keepout in $slice_settings"
}
set keepout_dbu [expr {round($keepout * $dbu)}]

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# Return the box round the shapes of a master pin, placed as an instance.
proc pin_box {inst mterm} {
  set transform [$inst getTransform]
  set box {}
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      set rect [odb::Rect [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      $transform apply $rect
      set corners [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      if {$box eq ""} {
        set box $corners
      } else {
        lassign $box x0 y0 x1 y1
        set box [list [expr {min($x0, [$rect xMin])}] [expr {min($y0, [$rect yMin])}] \
          [expr {max($x1, [$rect xMax])}] [expr {max($y1, [$rect yMax])}]]
      }
    }
  }
  return $box
}

# Return the routed length of a wire in DBU. Vias and patches add nothing.
proc wire_length {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set length 0
  set last {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $::odb::dbWireDecoder_END_DECODE} { break }
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                      $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set last {}
    } elseif {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [expr {$opcode == $::odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
      if {$last ne ""} {
        incr length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
    }
  }
  odb::delete_dbWireDecoder $decoder
  return $length
}

# find the slices
set slices {}
dict for {name site} $slice_sites {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { fail "no slice $name" }
  if {[$inst getMaster] eq "NULL" || [[$inst getMaster] getName] ne $slice_master} { fail "$name is not a $slice_master" }
  lappend slices $inst
}

# Collect the top's M7 straps over each slice, with the V6 vias on them, as
# x spans in DBU.
set m7_layer [[ord::get_db_tech] findLayer M7]
if {$m7_layer eq "NULL"} { fail "no layer M7" }
set m7_boxes {}
foreach net [$block getNets] {
  if {![$net isSpecial]} { continue }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        if {[$via getTopLayer] ne $m7_layer} { continue }
        set kind via
      } elseif {[$box getTechLayer] eq $m7_layer} {
        set kind strap
      } else {
        continue
      }
      lappend m7_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$net getName] $kind]
    }
  }
}
set straps [dict create]
foreach inst $slices {
  set slice_box [$inst getBBox]
  set spans {}
  set columns {}
  set vias 0
  foreach m7_box $m7_boxes {
    lassign $m7_box x0 y0 x1 y1 net_name kind
    if {$x1 <= [$slice_box xMin] || $x0 >= [$slice_box xMax] || $y1 <= [$slice_box yMin] || $y0 >= [$slice_box yMax]} { continue }
    lappend spans [list $x0 $x1 $net_name]
    if {$kind eq "strap"} { lappend columns [list $x0 $x1] } else { incr vias }
  }
  set columns [llength [lsort -unique $columns]]
  if {$columns == 0} { fail "no M7 strap over [$inst getName]" }
  dict set straps [$inst getName] [lsort -unique $spans]
  puts "far-legs: [$inst getName], $columns M7 strap columns and $vias V6 vias"
}

# Return the first strap over a slice that a pin box reaches, widened by
# the keep-out on both sides, or nothing.
proc strap_under {name box} {
  global straps keepout_dbu
  lassign $box x0 -> x1
  foreach span [dict get $straps $name] {
    lassign $span sx0 sx1
    if {$x1 > $sx0 - $keepout_dbu && $x0 < $sx1 + $keepout_dbu} { return $span }
  }
  return {}
}

# find the slice signal pins under the straps
set pins_under {}
set pin_count 0
foreach inst $slices {
  set name [$inst getName]
  set under 0
  set total 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} { continue }
    set box [pin_box $inst $mterm]
    if {$box eq ""} { fail "$name/[$mterm getName] has no shape in the slice view" }
    incr total
    set span [strap_under $name $box]
    if {$span eq ""} { continue }
    incr under
    lassign $span sx0 sx1 net_name
    lappend pins_under [list $name [$mterm getName] [format %.3f [um [lindex $box 0]]] [format %.3f [um [lindex $box 2]]] \
      $net_name [format %.3f [um $sx0]] [format %.3f [um $sx1]]]
  }
  if {$total == 0} { fail "no signal pin on $name" }
  incr pin_count $total
  puts "far-legs: $name, $under of $total signal pins under its straps widened by $keepout um"
}
puts "far-legs: [llength $pins_under] of $pin_count slice signal pins under the top's M7 straps"

# measure the far legs
set legs {}
set unrouted {}
foreach inst $slices {
  set name [$inst getName]
  if {[lindex [dict get $slice_sites $name] 2] != 2} { continue }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
    if {[$mterm getName] in [list $slice_clock_pin $scan_enable_port]} { continue }
    set box [pin_box $inst $mterm]
    set x [expr {([lindex $box 0] + [lindex $box 2]) / 2.0}]
    set y [expr {([lindex $box 1] + [lindex $box 3]) / 2.0}]
    set span 0
    foreach other [$net getITerms] {
      if {$other eq $iterm} { continue }
      set other_box [pin_box [$other getInst] [$other getMTerm]]
      if {$other_box eq ""} { fail "[[$other getInst] getName]/[[$other getMTerm] getName] has no shape" }
      lassign $other_box ox0 oy0 ox1 oy1
      set span [expr {max($span, abs(($ox0 + $ox1) / 2.0 - $x) + abs(($oy0 + $oy1) / 2.0 - $y))}]
    }
    foreach bterm [$net getBTerms] {
      set other_box [$bterm getBBox]
      set span [expr {max($span, abs([$other_box xCenter] - $x) + abs([$other_box yCenter] - $y))}]
    }
    if {$span == 0} { fail "[$net getName] at $name/[$mterm getName] has no other pin" }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      lappend unrouted [$net getName]
      continue
    }
    set length [wire_length $wire]
    set ratio [expr {$length / double($span)}]
    set strap [expr {[strap_under $name $box] eq "" ? "clear" : "under"}]
    lappend legs [list [$net getName] $name [$mterm getName] $x $span $length $ratio $strap]
  }
}
if {[llength $unrouted] > 0} {
  fail "[llength $unrouted] far legs have no routed wire (first [lindex $unrouted 0])"
}
if {[llength $legs] == 0} { fail "no far legs on the slices of tier 2" }

# count the legs over the detour limit
set detour_limit 1.3
set legs [lsort -real -decreasing -index 6 $legs]
set over {}
set over_under 0
foreach leg $legs {
  if {[lindex $leg 6] <= $detour_limit} { continue }
  lappend over $leg
  if {[lindex $leg 7] eq "under"} { incr over_under }
}
set far_names [lsort -unique [lmap leg $legs {lindex $leg 1}]]
puts "far-legs: [llength $legs] far legs on [join $far_names {, }]"
puts "far-legs: [llength $over] legs longer than $detour_limit times their span, $over_under of them from pins under a strap"
foreach name $far_names {
  set count 0
  foreach leg $over {
    if {[lindex $leg 1] eq $name} { incr count }
  }
  puts "far-legs: $name, $count legs over the limit"
}
foreach leg [lrange $legs 0 9] {
  lassign $leg net_name name pin_name x span length ratio strap
  puts [format "far-legs: worst %-14s %s/%-16s x %8.3f span %8.3f length %8.3f ratio %.3f %s" \
    $net_name $name $pin_name [um $x] [um $span] [um $length] $ratio $strap]
}

# write the tables
set file [open $::env(FAR_LEGS_OUT).new w]
puts $file "# far legs, longest against their span first (um)"
puts $file [join {net slice pin x span length ratio strap} \t]
foreach leg $legs {
  lassign $leg net_name name pin_name x span length ratio strap
  puts $file [join [list $net_name $name $pin_name [format %.3f [um $x]] [format %.3f [um $span]] \
    [format %.3f [um $length]] [format %.3f $ratio] $strap] \t]
}
puts $file ""
puts $file "# slice signal pins under the top's M7 straps widened by $keepout um (um)"
puts $file [join {slice pin x0 x1 strap_net strap_x0 strap_x1} \t]
foreach pin $pins_under {
  puts $file [join $pin \t]
}
close $file
file rename -force $::env(FAR_LEGS_OUT).new $::env(FAR_LEGS_OUT)
puts "far-legs: tables written to $::env(FAR_LEGS_OUT)"
