# Clock tree procedures

# Disconnect the named clock pins of every macro on a clock port's net, and
# return them as {iterm ...}.
proc detach_macro_clocks {port pins} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set detached {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] && [[$iterm getMTerm] getName] in $pins} {
      $iterm disconnect
      lappend detached $iterm
    }
  }
  return $detached
}

# Return the nets of a clock port's tree that drive register clock pins, as
# {net x y} with the position of the net's driver. The search passes through
# buffers and inverters but not through clock gates.
proc tree_leaves {port} {
  set block [ord::get_db_block]
  set front [list [[$block findBTerm $port] getNet]]
  set seen {}
  set leaves {}
  while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      set name [$master getName]
      if {[regexp {^(BUF|INV|CKINV|HB)} $name]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend front [$output getNet]
          }
        }
      } elseif {[string match SDF* $name] || [string match DFF* $name]} {
        incr registers
      }
    }
    if {$registers} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      lassign [$driver getAvgXY] found x y
      lappend leaves [list $net $x $y]
    }
  }
  return $leaves
}

# Drive the detached clock pins of each macro from a buffer of its own,
# beside the leaf buffer whose driver is nearest, so that the macro sees the
# clock when the registers around it do. Hung on a leaf instead, the pins'
# load made it late and slow.
proc attach_macro_clocks {port iterms master_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  set leaves [tree_leaves $port]
  if {![llength $leaves]} {
    error "clock tree: no leaf nets under $port"
  }
  set macros {}
  foreach iterm $iterms {
    dict lappend macros [[$iterm getInst] getName] $iterm
  }
  set count 0
  dict for {name pins} $macros {
    lassign [[lindex $pins 0] getAvgXY] found x y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
      lassign $leaf net leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    set leaf_buffer [[$best getFirstOutput] getInst]
    set parent [[$leaf_buffer findITerm A] getNet]
    set buffer [odb::dbInst_create $block $master macro_clock_buffer_$count]
    set net [odb::dbNet_create $block macro_clock_$count]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    foreach pin $pins {
      $pin connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "clock tree: $name on macro_clock_$count, from [$parent getName] beside [$leaf_buffer getName], [format %.1f [expr {double($best_distance) / $dbu}]] um away"
    incr count
  }
}
