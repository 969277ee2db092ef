# Per-port slack

# Write the worst setup and hold slack at every data port, one port a line,
# with "none" where no path is timed. The clock ports are left out, since
# every path of the view counts from them. The port budgets count from a
# reference pin only when the constraints were read with the tree flag.
proc write_port_slack {path view corner mode} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set file [open $path.new w]
  puts $file "view $view"
  puts $file "corner $corner"
  puts $file "mode $mode"
  puts $file "reference [expr {[info exists ::clock_tree_built] && $::clock_tree_built ? "pin" : "edge"}]"
  set timed 0
  set ports 0
  foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} [get_ports *]] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
      continue
    }
    set figures {}
    foreach property {slack_max slack_min} {
      set slack [get_property $port $property]
      if {[string is double -strict $slack] && abs($slack) < 1e20} {
        lappend figures [format %.2f $slack]
      } else {
        lappend figures none
      }
    }
    if {$figures ne {none none}} {
      incr timed
    }
    incr ports
    puts $file "port $name [get_property $port direction] [join $figures]"
  }
  close $file
  file rename -force $path.new $path
  puts "handoff: $view at $corner, $timed of $ports data ports timed, $path"
}
