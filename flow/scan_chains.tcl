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

# Trace every chain from its scan input port and return {port flops end}
# for each, where end is the scan output port that the chain reaches, or
# a message that says where it broke.
proc trace_chains {} {
  set block [ord::get_db_block]
  set chains {}
  foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} { continue }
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
    lappend chains [list [$bterm getName] $flops $end]
  }
  return $chains
}
