# Top level fill and final views

source [file dirname [info script]]/settings.tcl

read_db $build_dir/eco.odb
read_scenes
read_modes
set block [ord::get_db_block]
source $platform_dir/setRC.tcl

# Drop the placement regions, which only guided placement. With the hint
# port's region in the branch, sign-off's placement checker stopped on a
# range error without a verdict; without it, it gave one on the same
# placement (run record top-far-legs).
set regions 0
foreach group [$block getGroups] { odb::dbGroup_destroy $group }
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
  incr regions
}
puts "finish: $regions placement regions dropped"

# fill the rows and join the supplies of the new cells
filler_placement $fill_masters
global_connect
check_placement -verbose

# save the final design before extraction
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# time on extracted wires, which reach the timer through a SPEF file
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef

# Read the constraints again on the extracted wires, so that the port
# budgets count from the mean arrival that sign-off finds, and the
# parasitics after them, as the timer keeps the nets that it reduced.
read_modes
read_spef $build_dir/final.spef
report_checks -path_delay max -group_path_count $path_count -fields {slew cap fanout} -digits 1 > $build_dir/reports/route_paths.txt
report_checks -path_delay min -group_path_count $path_count -fields {slew cap fanout} -digits 1 > $build_dir/reports/route_hold_paths.txt
report_clock_skew -digits 1
puts "finish: extracted, wns [format %.1f [sta::worst_slack -max]] ps, tns [format %.1f [sta::total_negative_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"

# Count slew, capacitance and fanout violations in both modes with scan_en
# free, because the case analysis of either mode would hide its tree.
set violations {0 0 0}
foreach mode {func shift} {
  set_mode $mode
  unset_case_analysis [get_ports $scan_enable_port]
  set counts [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
  set violations [lmap total $violations count $counts {expr {$total + $count}}]
  puts "finish: $mode mode with $scan_enable_port free, [lindex $counts 0] slew, [lindex $counts 1] capacitance and [lindex $counts 2] fanout violations"
}

# count cells and thresholds
set cells 0
set super 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr super
  }
}
puts "finish: $cells cells, SLVT [format %.1f [expr {100.0 * $super / $cells}]]% of cells"
puts "finish: limits, [lindex $violations 0] slew, [lindex $violations 1] capacitance and [lindex $violations 2] fanout violations"
puts "finish: done"
