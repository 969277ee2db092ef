# Top level scan stitching

source [file dirname [info script]]/settings.tcl
source flow/scan_chains.tcl

read_libraries
read_db $build_dir/placed.odb
set block [ord::get_db_block]
set die [$block getDieArea]

# Group the top's own flops by the clock that reaches them.
set groups {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [flop_clock $inst]
  if {![dict exists $scan_ports $clock]} {
    puts "stitch: [$inst getName] is clocked by '$clock', which has no chain"
    exit 1
  }
  dict lappend groups $clock [list $inst {*}[$inst getLocation]]
}

# Cut each clock's flops along the Hilbert curve into its chains, and keep
# a synchronizer's first stage off the end of a chain, where it would drive
# the scan output alone.
set listing [open $build_dir/scan_chains.txt w]
dict for {clock ports} $scan_ports {
  set order [order_hilbert [dict get $groups $clock] [$die dx] [$die dy]]
  set count [llength $ports]
  set per_chain [expr {([llength $order] + $count - 1) / $count}]
  set chain 0
  foreach port $ports {
    set flops [lrange $order [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    if {[regexp $first_stage_pattern [[lindex $flops end] getName]]} {
      set flops [concat [lrange $flops 0 end-2] [lindex $flops end] [lindex $flops end-1]]
    }
    stitch_chain $listing $clock "scan_in\[$port\]" "scan_out\[$port\]" $flops scan_$port
    incr chain
  }
}
close $listing

# Remove the tie cells that the chains left without a load
puts "stitch: removed [remove_idle_ties TIELO*] idle tie cells"

# legalize the new port buffers
detailed_placement
check_placement -verbose

write_stage stitched
write_verilog $build_dir/stitched.v
puts "stitch: done"
