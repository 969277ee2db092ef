# Scan chain procedures

set scan_buffer BUFx4_ASAP7_75t_R

# Order a strip of flops {inst x y} so that the chain runs down its west half
# and back up its east half in bands, and starts and ends near the north edge.
proc order_strip {strip band} {
  set xs [lsort -integer [lmap flop $strip {lindex $flop 1}]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set west {}
  set east {}
  foreach flop $strip {
    lassign $flop inst x y
    set row [expr {$y / $band}]
    if {$x < $middle} {
      # down: bands from the top, alternating direction
      set key [expr {$row % 2 ? $x : -$x}]
      lappend west [list $inst [expr {-$row}] $key]
    } else {
      # up: bands from the bottom
      set key [expr {$row % 2 ? -$x : $x}]
      lappend east [list $inst $row $key]
    }
  }
  set order {}
  foreach half [list $west $east] {
    foreach flop [lsort -integer -index 1 [lsort -integer -index 2 $half]] {
      lappend order [lindex $flop 0]
    }
  }
  return $order
}

# Place a new cell at a pin's position, inside the core.
proc place_near {inst bterm} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set box [$bterm getBBox]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 2000)}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 2000)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Connect one chain from its scan input port through its flops to its scan
# output port, each port through a buffer of its own, and list the order.
proc stitch_chain {listing clock in_port out_port flops tag} {
  global scan_buffer
  set db [ord::get_db]
  set block [ord::get_db_block]
  set buffer_master [$db findMaster $scan_buffer]

  # input port buffer
  set in_bterm [$block findBTerm $in_port]
  set in_net [$in_bterm getNet]
  set buffer [odb::dbInst_create $block $buffer_master ${tag}_in_buffer]
  set previous [odb::dbNet_create $block ${tag}_in]
  $previous setSigType SIGNAL
  [$buffer findITerm A] connect $in_net
  [$buffer findITerm Y] connect $previous
  place_near $buffer $in_bterm

  # flops, each scan input from the one before
  puts $listing "chain $tag clock $clock in $in_port out $out_port length [llength $flops]"
  foreach inst $flops {
    set scan_in [$inst findITerm SI]
    $scan_in disconnect
    $scan_in connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$inst getName]_scan]
      $previous setSigType SIGNAL
      [$inst findITerm QN] connect $previous
    }
    puts $listing "  [$inst getName] [[$inst getMaster] getName]"
  }
  puts $listing "end $tag"

  # Drive the output port's buffer from the last flop, in place of its tie.
  set out_net [[$block findBTerm $out_port] getNet]
  set driver ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    error "stitch: $out_port has no port buffer"
  }
  set input [$driver findITerm A]
  $input disconnect
  $input connect $previous
  puts "stitch: $tag, [llength $flops] flops from $in_port to $out_port"
}

# Remove tie cells whose output has no load left, with their nets.
proc remove_idle_ties {pattern} {
  set block [ord::get_db_block]
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match $pattern [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm L] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
      continue
    }
    odb::dbInst_destroy $inst
    if {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
    incr removed
  }
  return $removed
}

# Return a flop's position along a Hilbert curve over the die, so that
# flops close on the curve are close on the die.
proc hilbert_index {x y order} {
  set side [expr {1 << $order}]
  set index 0
  for {set half [expr {$side / 2}]} {$half > 0} {set half [expr {$half / 2}]} {
    set rx [expr {($x & $half) > 0}]
    set ry [expr {($y & $half) > 0}]
    set index [expr {$index + $half * $half * ((3 * $rx) ^ $ry)}]
    if {!$ry} {
      if {$rx} {
        set x [expr {$side - 1 - $x}]
        set y [expr {$side - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# Order flops {inst x y} along the Hilbert curve over a box of the given size.
proc order_hilbert {flops width height} {
  set order 12
  set scale [expr {((1 << $order) - 1) / double(max($width, $height))}]
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    lappend keyed [list $inst [hilbert_index [expr {int($x * $scale)}] [expr {int($y * $scale)}] $order]]
  }
  return [lmap flop [lsort -integer -index 1 $keyed] {lindex $flop 0}]
}

# Return the clock port that reaches a flop's clock pin, through buffers,
# inverters and clock gates.
proc flop_clock {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    set input [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]
    set net [[$cell findITerm $input] getNet]
  }
  return ""
}

# Return the scan inputs and scan output ports that a net reaches through
# buffers and inverters alone, as {{SI iterm} ...} and {{port name} ...}.
proc chain_loads {net} {
  set found {}
  set front [list $net]
  set seen {}
  while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    if {[dict exists $seen [$net getName]]} { continue }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} { continue }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list SI $iterm]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend front $output }
      }
    }
  }
  return $found
}

# Trace one chain from its scan input port and return {flops end}, where
# end is the scan output port that the chain reaches, or a message that
# says where it broke.
proc trace_chain {bterm} {
  set flops {}
  set end "no load"
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set loads [chain_loads $net]
    set stages [lsearch -all -inline -index 0 $loads SI]
    set ports [lsearch -all -inline -index 0 $loads port]
    if {[llength $ports] == 1 && [llength $stages] == 0} {
      set end [lindex $ports 0 1]
      break
    }
    if {[llength $stages] != 1 || [llength $ports]} {
      set end "[llength $stages] scan inputs and [llength $ports] ports after [llength $flops] flops"
      break
    }
    set inst [[lindex $stages 0 1] getInst]
    if {[lsearch -exact $flops [$inst getName]] >= 0} {
      set end "a loop at [$inst getName]"
      break
    }
    lappend flops [$inst getName]
    set net [[$inst findITerm QN] getNet]
  }
  return [list $flops $end]
}

# Trace every chain and return {port flops end} for each.
proc trace_chains {} {
  set block [ord::get_db_block]
  set chains {}
  foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} { continue }
    lappend chains [list [$bterm getName] {*}[trace_chain $bterm]]
  }
  return $chains
}

# Return the chains of a listing as {tag clock in_port out_port names}.
proc read_chain_listing {path} {
  set file [open $path]
  set chains {}
  set tag ""
  while {[gets $file line] >= 0} {
    if {$tag eq "" && [regexp {^chain (\S+) clock (\S+) in (\S+) out (\S+) length (\d+)$} $line -> tag clock in_port out_port length]} {
      set names {}
    } elseif {$tag ne "" && [regexp {^  (\S+) \S+$} $line -> name]} {
      lappend names $name
    } elseif {$tag ne "" && $line eq "end $tag"} {
      if {[llength $names] != $length} {
        close $file
        error "restitch: $path lists [llength $names] flops in $tag, not $length"
      }
      lappend chains [list $tag $clock $in_port $out_port $names]
      set tag ""
    } else {
      close $file
      error "restitch: $path: unparsed line '$line'"
    }
  }
  close $file
  if {$tag ne "" || ![llength $chains]} {
    error "restitch: $path has no complete chain"
  }
  return $chains
}

# Return the leaf net that clocks a flop.
proc flop_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    error "restitch: [$inst getName] has no clock"
  }
  return [$net getName]
}

# Return the number of links between leaves along a chain, and the length
# of its links in um.
proc chain_links {flops} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set crossings 0
  set length 0
  foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
    if {[flop_leaf $from] ne [flop_leaf $to]} { incr crossings }
    lassign [$from getLocation] x0 y0
    lassign [$to getLocation] x1 y1
    incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return [list $crossings [expr {double($length) / $dbu}]]
}

# Walk a leaf's flops {inst x y} from a point to the nearest flop left,
# and return them in that order.
proc walk_leaf {entries x y} {
  set order {}
  while {[llength $entries]} {
    set best 0
    set best_distance ""
    set position 0
    foreach entry $entries {
      lassign $entry inst fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $position
        set best_distance $distance
      }
      incr position
    }
    lassign [lindex $entries $best] inst x y
    lappend order $inst
    set entries [lreplace $entries $best $best]
  }
  return $order
}

# Return the leaf of the flop nearest to a point, from a dict of leaves.
proc nearest_leaf {members x y} {
  set best_leaf ""
  set best_distance ""
  dict for {leaf entries} $members {
    foreach entry $entries {
      lassign $entry inst fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best_leaf $leaf
        set best_distance $distance
      }
    }
  }
  return $best_leaf
}

# Order a chain's flops leaf by leaf, starting from its input port buffer.
# The next leaf is the nearest of the leaves that the present order reaches
# within a window of flops after the first leaf left, so that the chain
# still ends where it did and no leaf is left far behind.
proc order_by_leaf {flops in_buffer {window 200}} {
  set members {}
  set first {}
  set index 0
  foreach inst $flops {
    set leaf [flop_leaf $inst]
    dict lappend members $leaf [list $inst {*}[$inst getLocation]]
    if {![dict exists $first $leaf]} {
      dict set first $leaf $index
    }
    incr index
  }

  # take the leaves in turn
  lassign [$in_buffer getLocation] x y
  set order {}
  while {[dict size $members]} {
    set head [tcl::mathfunc::min {*}[lmap leaf [dict keys $members] {dict get $first $leaf}]]
    set near [dict filter $members script {leaf entries} {expr {[dict get $first $leaf] <= $head + $window}}]
    set leaf [nearest_leaf $near $x $y]
    lappend order {*}[walk_leaf [dict get $members $leaf] $x $y]
    dict unset members $leaf
    lassign [[lindex $order end] getLocation] x y
  }
  return $order
}

# Stitch the chains of a listing again once the clock tree is built, and
# write the listing anew. Each chain keeps its ports, its port buffers and
# its flops, and takes the flops leaf by leaf, since the hold repair pads a
# link between two leaves for the skew of their branches. A chain never
# ends on a flop that matches the pattern, the first stage of a synchronizer.
proc restitch_by_leaf {path first_stage_pattern} {
  set block [ord::get_db_block]
  set written {}
  foreach chain [read_chain_listing $path] {
    lassign $chain tag clock in_port out_port names

    # Trace the chain in the database and check that it takes the flops
    # that the listing gives. The order may differ, because the listing
    # holds the new order once this stage has run.
    set bterm [$block findBTerm $in_port]
    if {$bterm eq "NULL"} {
      error "restitch: no port $in_port"
    }
    lassign [trace_chain $bterm] traced end
    if {$end ne $out_port || [lsort $traced] ne [lsort $names]} {
      error "restitch: $tag in the database ends at '$end' after [llength $traced] flops, not as $path lists it"
    }
    set flops [lmap name $traced {$block findInst $name}]

    # Check that every link joins QN to SI on one net, so that no buffer
    # is left behind when the links move.
    set in_net [[[lindex $flops 0] findITerm SI] getNet]
    set in_driver [$in_net getFirstOutput]
    if {$in_driver eq "NULL"} {
      error "restitch: $in_port has no port buffer"
    }
    set previous [lindex $flops 0]
    foreach inst [lrange $flops 1 end] {
      if {[[[$inst findITerm SI] getNet] getName] ne [[[$previous findITerm QN] getNet] getName]} {
        error "restitch: the link into [$inst getName] is not one net"
      }
      set previous $inst
    }
    set out_driver [[[$block findBTerm $out_port] getNet] getFirstOutput]
    if {$out_driver eq "NULL" || [[$out_driver getMTerm] getName] ne "Y"} {
      error "restitch: $out_port has no port buffer"
    }
    set out_input [[$out_driver getInst] findITerm A]
    if {[[$out_input getNet] getName] ne [[[$previous findITerm QN] getNet] getName]} {
      error "restitch: the link from [$previous getName] to $out_port is not one net"
    }

    # order the flops
    set order [order_by_leaf $flops [$in_driver getInst]]
    if {$first_stage_pattern ne "" && [regexp $first_stage_pattern [[lindex $order end] getName]]} {
      set index [expr {[llength $order] - 2}]
      while {$index >= 0 && [regexp $first_stage_pattern [[lindex $order $index] getName]]} {
        incr index -1
      }
      if {$index < 0} {
        error "restitch: every flop of $tag is a first stage"
      }
      set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
    }

    # move the links
    foreach inst $flops {
      [$inst findITerm SI] disconnect
    }
    $out_input disconnect
    set previous $in_net
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    $out_input connect $previous

    # trace the new chain
    set names [lmap inst $order {$inst getName}]
    lassign [trace_chain $bterm] traced end
    if {$end ne $out_port || $traced ne $names} {
      error "restitch: $tag ends at '$end' after [llength $traced] flops once stitched again"
    }
    lassign [chain_links $flops] crossings_before length_before
    lassign [chain_links $order] crossings_after length_after
    puts [format "restitch: %s, %d flops on %d leaves, %d links between leaves before and %d after, links %.0f um before and %.0f um after" \
      $tag [llength $order] [llength [lsort -unique [lmap inst $order {flop_leaf $inst}]]] \
      $crossings_before $crossings_after $length_before $length_after]
    lappend written [list $tag $clock $in_port $out_port $order]
  }

  # write the listing anew
  set listing [open $path w]
  foreach chain $written {
    lassign $chain tag clock in_port out_port order
    puts $listing "chain $tag clock $clock in $in_port out $out_port length [llength $order]"
    foreach inst $order {
      puts $listing "  [$inst getName] [[$inst getMaster] getName]"
    }
    puts $listing "end $tag"
  }
  close $listing
}
