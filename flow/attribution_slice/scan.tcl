# Attribution slice scan flop swap
source flow/attribution_slice/settings.tcl
set_thread_count $threads

read_libraries $corner
read_db $build/pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]

# Tie every scan input low until the chains are stitched.
set tie_master [$db findMaster $tie_low_master]
set tie [odb::dbInst_create $block $tie_master scan_tie_low]
set tie_net [odb::dbNet_create $block scan_tie_low]
$tie_net setSigType SIGNAL
[$tie findITerm L] connect $tie_net

# Swap each flop for its scan twin of the same drive and threshold. The twin
# has two more pins, so the flop is made anew under its own name.
set swapped 0
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match DFF* [$master getName]]} {
    continue
  }
  set twin ""
  foreach {plain_name scan_name} $scan_twins {
    if {[regexp "^${plain_name}_(.*)\$" [$master getName] -> flavour]} {
      set twin [$db findMaster ${scan_name}_$flavour]
    }
  }
  if {$twin eq "" || $twin eq "NULL"} {
    puts "scan: no scan twin for [$inst getName] ([$master getName])"
    incr plain
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_enable
  [$inst findITerm SI] connect $tie_net
  incr swapped
}
if {$plain} {
  error "scan: $plain flops have no scan twin"
}

# Give every scan input a tie cell of its own, which placement puts next to
# its flop, as one tie cannot drive them all.
repair_tie_fanout $tie_low_master/L
global_connect

# Count the registers that are scan flops now.
set flops 0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match DFF* [$master getName]] || [string match SDF* [$master getName]]} {
    incr flops
    if {[string match SDFH* [$master getName]]} {
      incr scan_flops
    }
  }
}
puts "scan: swapped $swapped flops, $scan_flops of $flops flops are scan flops"

# save the checkpoint
write_db $build/scan.odb
write_def $build/scan.def
puts "scan: done"
