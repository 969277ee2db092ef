# Attribution slice floorplan and scan check

# Read the settings and the placed design, or the files that CHECK_SETTINGS
# and CHECK_DATABASE name.
set settings flow/attribution_slice/settings.tcl
if {[info exists ::env(CHECK_SETTINGS)]} {
  set settings $::env(CHECK_SETTINGS)
}
source $settings
set database $build/placed.odb
if {[info exists ::env(CHECK_DATABASE)]} {
  set database $::env(CHECK_DATABASE)
}
puts "check: $database against $settings"
read_db $database

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# count failures, and convert database units
set failures 0
proc fail {text} {
  global failures
  puts "check: FAIL $text"
  incr failures
}
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}
proc area_of {inst} {
  set master [$inst getMaster]
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# Hold the outline to the planned utilization: the synthesized cells, each
# flop as its scan twin, and the macros over the core.
set db [ord::get_db]
set netlist_area 0.0
set source [open $build/synth.v]
while {[gets $source line] >= 0} {
  if {![regexp {^\s*(\S+)\s+\S+\s*\($} $line -> name]} {
    continue
  }
  foreach {plain scan} $scan_twins {
    regsub "^${plain}_" $name "${scan}_" name
  }
  set master [$db findMaster $name]
  if {$master ne "NULL"} {
    set netlist_area [expr {$netlist_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
close $source
set placed_area 0.0
set macros {}
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    continue
  }
  set placed_area [expr {$placed_area + [area_of $inst]}]
  if {[$inst isBlock]} {
    lappend macros $inst
  }
}
set outline [expr {100.0 * $netlist_area / $core_area}]
set placed [expr {100.0 * $placed_area / $core_area}]
puts "check: core [format %.2f [um [$core dx]]] x [format %.2f [um [$core dy]]] um, outline utilization [format %.1f $outline]%, placed [format %.1f $placed]%"
if {abs($outline - $utilization) > $utilization_tolerance} {
  fail "outline utilization [format %.1f $outline]% is not within $utilization_tolerance of $utilization%"
}
if {$placed > $placed_utilization_limit} {
  fail "placed utilization [format %.1f $placed]% is over $placed_utilization_limit%"
}

# check the macros: count, orientation, distance from the pins, pin faces
set expected [dict create]
foreach master $macro_masters {
  dict set expected $master 0
}
dict set expected $entry_master 8
dict set expected $tag_master 1
foreach inst $macros {
  dict incr expected [[$inst getMaster] getName] -1
}
dict for {master left} $expected {
  if {$left != 0} {
    fail "[expr {-$left}] more $master macros than planned"
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orientation [$inst getOrient]
  if {$orientation ni $macro_orientations} {
    fail "$name is in $orientation, not one of $macro_orientations"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  if {[um [expr {[$core yMax] - [$box yMax]}]] < $macro_pin_edge_distance} {
    fail "$name lies within $macro_pin_edge_distance um of the pin edge"
  }
  if {[$box xMin] > [$core xMin] && [um [expr {[$box xMin] - [$core xMin]}]] < $macro_channel_width} {
    set abutting 0
    foreach other $macros {
      if {$other ne $inst && [[$other getBBox] xMax] == [$box xMin]} {
        set abutting 1
      }
    }
    if {!$abutting} {
      fail "$name leaves a gap of under $macro_channel_width um to the west core edge"
    }
  }
  # The pins are on the west edge of the master, and on the east edge once
  # the macro is mirrored about the y axis: the strip in front of them must
  # be free of core edge and macros for a channel width.
  set reach [expr {round($macro_channel_width * $dbu)}]
  if {$orientation in {MY R180}} {
    set face [list [$box xMax] [$box yMin] [expr {[$box xMax] + $reach}] [$box yMax]]
  } else {
    set face [list [expr {[$box xMin] - $reach}] [$box yMin] [$box xMin] [$box yMax]]
  }
  lassign $face x0 y0 x1 y1
  if {$x0 < [$core xMin] || $x1 > [$core xMax]} {
    fail "$name faces its pins to the core edge"
  }
  foreach other $macros {
    set obox [$other getBBox]
    if {$other ne $inst && $x1 > [$obox xMin] && $x0 < [$obox xMax] && $y1 > [$obox yMin] && $y0 < [$obox yMax]} {
      fail "$name faces its pins to [$other getName]"
    }
  }
}

# check that no standard cell lies within the halo of a macro
set halo [expr {round($macro_halo * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set mbox [$macro getBBox]
    if {[$box xMax] > [$mbox xMin] - $halo && [$box xMin] < [$mbox xMax] + $halo && [$box yMax] > [$mbox yMin] - $halo && [$box yMin] < [$mbox yMax] + $halo} {
      incr intruders
      if {$intruders <= 5} {
        fail "[$inst getName] lies within the $macro_halo um keep-out of [$macro getName]"
      }
    }
  }
}
if {$intruders > 5} {
  fail "[expr {$intruders - 5}] more cells inside macro keep-outs"
}

# check that every signal pin is on the pin edge and a pin layer
set edges {left right top bottom}
set pins 0
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  incr pins
  foreach pin [$term getBPins] {
    foreach shape [$pin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      set on [list [expr {[$shape xMin] == [$die xMin]}] [expr {[$shape xMax] == [$die xMax]}] [expr {[$shape yMax] == [$die yMax]}] [expr {[$shape yMin] == [$die yMin]}]]
      set sides {}
      foreach edge $edges flag $on {
        if {$flag} {
          lappend sides $edge
        }
      }
      if {$sides ne [list $pin_edge]} {
        fail "[$term getName] is on edge '$sides', not on $pin_edge"
      }
      if {$layer ni $pin_layers} {
        fail "[$term getName] is on $layer, not on one of $pin_layers"
      }
    }
  }
}
puts "check: $pins signal pins"

# check the routing layers and the supply pin layer
set top_level [[$tech findLayer $top_routing_layer] getRoutingLevel]
lassign [split $signal_layers -] lowest highest
if {[[$tech findLayer $highest] getRoutingLevel] > $top_level} {
  fail "signal layers $signal_layers go above $top_routing_layer"
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if {[$shape isVia]} {
        continue
      }
      if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
        fail "[$net getName] has a strap on [[$shape getTechLayer] getName]"
        break
      }
    }
  }
}
foreach term [$block getBTerms] {
  if {[$term getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach pin [$term getBPins] {
    foreach shape [$pin getBoxes] {
      if {[[$shape getTechLayer] getName] ne $supply_pin_layer} {
        fail "supply pin [$term getName] has a shape on [[$shape getTechLayer] getName]"
        break
      }
    }
  }
}

# Check that every flop is a scan flop whose enable comes from scan_en
# through buffers and pairs of inverters only.
set enable_nets [dict create]
set front [list [list [[$block findBTerm $scan_enable_port] getNet] 0]]
while {[llength $front]} {
  set next {}
  foreach entry $front {
    lassign $entry net inverted
    if {[dict exists $enable_nets [$net getName]]} {
      continue
    }
    dict set enable_nets [$net getName] $inverted
    foreach term [$net getITerms] {
      set master [[[$term getInst] getMaster] getName]
      if {![$term isInputSignal]} {
        continue
      }
      if {[string match BUF* $master]} {
        set flip 0
      } elseif {[string match INV* $master]} {
        set flip 1
      } else {
        continue
      }
      foreach out [[$term getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend next [list [$out getNet] [expr {$inverted ^ $flip}]]
        }
      }
    }
  }
  set front $next
}
set flops 0
set scan_flops 0
set gates 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] || [string match SDF* $master]} {
    incr flops
    if {![string match SDFH* $master]} {
      fail "[$inst getName] is a $master, not a scan flop"
      continue
    }
    incr scan_flops
  } elseif {[string match ICG* $master]} {
    incr gates
  } else {
    continue
  }
  set enable [[$inst findITerm SE] getNet]
  if {$enable eq "NULL" || ![dict exists $enable_nets [$enable getName]]} {
    fail "[$inst getName] has its SE off the $scan_enable_port tree"
  } elseif {[dict get $enable_nets [$enable getName]] != 0} {
    fail "[$inst getName] has its SE on the inverted $scan_enable_port"
  }
}
puts "check: $scan_flops of $flops flops are scan flops, $gates clock gates, enable tree of [dict size $enable_nets] nets"

# Once stitched, check that every chain runs from its scan input to the
# scan output of the same bit, that the chains take every scan flop once,
# and that their lengths differ by one at most.
if {[string match *stitched* $database] || [string match *final* $database]} {
  source flow/scan_chains.tcl
  set covered 0
  set lengths {}
  foreach chain [trace_chains] {
    lassign $chain port flops end
    set expected [string map {scan_in scan_out} $port]
    if {$end ne $expected} {
      fail "chain from $port ends at '$end', not at $expected"
    }
    lappend lengths [llength $flops]
    incr covered [llength $flops]
  }
  puts "check: [llength $lengths] chains of [join $lengths {, }] flops"
  if {[llength $lengths] != $scan_chains} {
    fail "[llength $lengths] chains, not $scan_chains"
  }
  if {$covered != $scan_flops} {
    fail "the chains take $covered flops of $scan_flops scan flops"
  }
  if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    fail "chain lengths differ by more than one"
  }
} else {

# Check the scan inputs, which are tied low until the chains are stitched.
set tied 0
set stitched 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm SI] getNet]
  set driver ""
  if {$net ne "NULL"} {
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [[[$term getInst] getMaster] getName]
      }
    }
  }
  if {$driver eq $tie_low_master} {
    incr tied
  } elseif {[string match SDFH* $driver] || ($net ne "NULL" && [llength [$net getBTerms]])} {
    incr stitched
  } else {
    fail "[$inst getName] has its SI neither tied low nor on a chain"
  }
}
puts "check: scan inputs: $tied tied low, $stitched on chains"
}
if {$flops == 0} {
  fail "no flops found"
}

# verdict
if {$failures} {
  puts "check: $failures failures"
  exit 1
}
puts "check: pass"
