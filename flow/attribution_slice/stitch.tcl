# Attribution slice scan stitching
source flow/attribution_slice/settings.tcl
set_thread_count $threads

read_libraries $corner
read_db $build/placed.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source flow/scan_chains.tcl

# Split the flops into vertical strips of equal count, one chain each, west
# to east in the order of the scan ports.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [list $inst {*}[$inst getLocation]]
  }
}
set flops [lsort -integer -index 1 $flops]
set per_chain [expr {([llength $flops] + $scan_chains - 1) / $scan_chains}]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set strip [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  lappend chains [order_strip $strip [expr {round($scan_band * $dbu)}]]
}

# Connect the chains and write their order
file mkdir $build/reports
set listing [open $build/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  stitch_chain $listing clk "scan_in\[$chain\]" "scan_out\[$chain\]" [lindex $chains $chain] scan_$chain
}
close $listing

# Remove the tie cells that the chains left without a load
set removed [remove_idle_ties TIELO*]
puts "stitch: removed $removed idle tie cells"

# legalize the new port buffers
detailed_placement
check_placement -verbose

# save the checkpoint
write_db $build/stitched.odb
write_def $build/stitched.def
puts "stitch: done"
