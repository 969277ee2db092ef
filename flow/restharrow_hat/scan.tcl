# Top level scan flop swap

source [file dirname [info script]]/settings.tcl

# read the power grid stage
read_libraries
read_db $build_dir/pdn.odb
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]

# Tie every scan input low until the chains are stitched.
set tie [odb::dbInst_create $block [$db findMaster $tie_low_master] scan_tie_low]
set tie_net [odb::dbNet_create $block scan_tie_low]
$tie_net setSigType SIGNAL
[$tie findITerm L] connect $tie_net

# Swap each flop for the scan flop of the same drive and threshold. The scan
# flop has two more pins, so it is made anew under the old name, which the
# stitching later reads for the clock and the synchronizer stages.
set swapped 0
set missing {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match DFF* $master_name]} { continue }
  set twin NULL
  foreach {plain scan} $scan_twins {
    if {[regexp "^${plain}_(.*)\$" $master_name -> flavour]} {
      set twin [$db findMaster ${scan}_$flavour]
    }
  }
  if {$twin eq "NULL"} {
    lappend missing "[$inst getName] ($master_name)"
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
    if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
  }
  [$inst findITerm SE] connect $scan_enable
  [$inst findITerm SI] connect $tie_net
  incr swapped
}
if {[llength $missing] > 0} {
  puts "scan: [llength $missing] flops have no scan twin, first [lindex $missing 0]"
  exit 1
}

# Give every scan input its own tie cell, which placement puts beside its
# flop, as one tie cannot drive them all.
repair_tie_fanout $tie_low_master/L
global_connect

# count the registers by kind
set counts {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDF|ICG)[^_]*} $master_name kind]} { dict incr counts $kind }
}
puts "scan: swapped $swapped flops"
dict for {kind count} [lsort -stride 2 $counts] {
  puts "scan: $count $kind"
}
puts "scan: SE of $swapped flops on $scan_enable_port, SI tied low"

write_stage scan
