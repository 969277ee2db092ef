# Top level timing ECO on the routed design

source [file dirname [info script]]/settings.tcl

read_db $build_dir/routed.odb
read_scenes
read_modes
set block [ord::get_db_block]
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Repair the slew of the scan enable tree alone, which both modes hold
# constant, so that the timing repairs leave it alone. Every other cell and
# net is held for the repair, because on global-route estimates it would
# also rework nets that the extraction finds within their limits.
foreach mode {func shift} {
  set_mode $mode
  unset_case_analysis [get_ports $scan_enable_port]
}
set tree_nets [dict create]
set tree_cells [dict create]
set front [list [[$block findBTerm $scan_enable_port] getNet]]
while {[llength $front]} {
  set net [lindex $front 0]
  set front [lrange $front 1 end]
  dict set tree_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![regexp {^BUF} [[$inst getMaster] getName]]} { continue }
    dict set tree_cells [$inst getName] 1
    lappend front [[$inst findITerm Y] getNet]
  }
}
set held {}
foreach net [$block getNets] {
  if {![dict exists $tree_nets [$net getName]] && ![$net isDoNotTouch]} { lappend held $net }
}
foreach inst [$block getInsts] {
  if {![dict exists $tree_cells [$inst getName]] && ![$inst isDoNotTouch]} { lappend held $inst }
}
foreach object $held { $object setDoNotTouch 1 }
global_route -start_incremental
estimate_parasitics -global_routing
repair_design
global_route -end_incremental
detailed_route -output_drc $build_dir/reports/eco_drc.rpt -verbose 0
foreach object $held { $object setDoNotTouch 0 }
read_modes
puts "eco: scan enable tree of [dict size $tree_nets] nets repaired"

# Time every net on exact extraction, as the slice's ECO does.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco.spef
read_spef $build_dir/eco.spef
puts "eco: before, wns [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"

# repair, route the changes and extract again
if {$eco_hook ne ""} {
  source $eco_hook
}
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco.spef
read_spef $build_dir/eco.spef
puts "eco: after, wns [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"

write_db $build_dir/eco.odb
puts "eco: done"
