# Netlist of a database for the equivalence check
read_db $::env(DATABASE)
set block [ord::get_db_block]

# Take off the ports that the reference leaves out, such as the scan
# outputs, which the RTL ties low. The layout keeps the nets of its port
# buffers, which this copy may change.
if {[info exists ::env(REMOVE_PORTS)]} {
  set removed 0
  foreach bterm [$block getBTerms] {
    if {[string match $::env(REMOVE_PORTS) [$bterm getName]]} {
      set net [$bterm getNet]
      if {$net ne "NULL"} { $net setDoNotTouch 0 }
      odb::dbBTerm_destroy $bterm
      incr removed
    }
  }
  puts "netlist: $removed ports removed"
}

# write the cells with logic, without taps, fill and decaps
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST)
puts "netlist: $::env(NETLIST)"
