# Top level clock trees

source [file dirname [info script]]/settings.tcl

use_budget_views

# Give the tree builder a copy of each corner's slice view whose clock tree
# arcs carry the mean insertion plus a bias (see the settings).
file mkdir $build_dir/tree
foreach corner {SS FF} {
  set view [string map [list _SS. _${corner}.] $slice_lib]
  set table [string map [list _SS. _${corner}.] $slice_insertion_file]
  exec python3 flow/tree_view.py --lib $view --insertion $table --bias $tree_insertion_bias \
    --out $build_dir/tree/[file tail $view] >@ stdout
}
set slice_lib $build_dir/tree/[file tail $slice_lib]

read_db $build_dir/stitched.odb
read_scenes
set block [ord::get_db_block]
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $build_dir/reports

# Drive the clock pin of each outer slice, which faces a channel and not
# the spine, from a buffer of its own at the nearest place with rows: a
# repeater field for a south slice, the branch for the north one. From the
# spine the pin is a slice's height away, too far for a sharp edge on one
# wire. The tree reaches the buffer as a sink, with the time behind it.
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
foreach name [lsort [dict keys $slice_sites]] {
  lassign [dict get $slice_sites $name] column side tier orient
  if {$tier != 2} { continue }
  set pin [[$block findInst $name] findITerm $slice_clock_pin]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach group [$block getGroups] {
    if {![string match south_repeaters_* [$group getName]]} { continue }
    set box [[lindex [[$group getRegion] getBoundaries] 0] getBox]
    set distance [expr {abs([$box xCenter] - $pin_x) + abs([$box yCenter] - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $group
      set best_distance $distance
    }
  }
  set buffer [odb::dbInst_create $block [$db findMaster $slice_clock_master] ${name}_clock_buffer]
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$pin getNet]
  $pin disconnect
  $pin connect $net
  [$buffer findITerm Y] connect $net
  if {$side eq "south"} {
    $best addInst $buffer
    set box [[lindex [[$best getRegion] getBoundaries] 0] getBox]
    $buffer setLocation [$box xCenter] [$box yCenter]
  } else {
    set best_x 0
    set best_y 0
    set best_distance ""
    foreach row [$block getRows] {
      set box [$row getBBox]
      set x [expr {min(max($pin_x, [$box xMin]), [$box xMax] - 2000)}]
      set distance [expr {abs($x - $pin_x) + abs([$box yMin] - $pin_y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        lassign [list $x [$box yMin] $distance] best_x best_y best_distance
      }
    }
    $buffer setLocation $best_x $best_y
  }
  $buffer setPlacementStatus PLACED
  puts "cts: clock buffer for $name at [lmap value [$buffer getLocation] {format %.1f [expr {$value / double($dbu)}]}]"
}
global_connect
detailed_placement

# Keep the tree builder off the short nets from these buffers to the pins.
set_dont_touch [get_nets u_slice_*_clock]

# Estimate clock wires on the layer that the trees are routed on.
set_wire_rc -clock -layer $clock_wire_layer

# Build both trees. The slices' views give their own insertion delay, which
# the tree of clk balances against the spine's registers.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Stitch the chains again leaf by leaf, now that the leaves are known,
# before the hold repair pads every link between two leaves.
source flow/scan_chains.tcl
restitch_by_leaf $build_dir/scan_chains.txt $first_stage_pattern

# Delay the root of s_axi_aclk until its registers see the clock when those
# of clk do, since the two are timed as one clock at the pins.
set ::clock_tree_built 1
set_mode func
set core_arrival [mean_clock_arrival clk func_SS]
set axi_arrival [mean_clock_arrival s_axi_aclk func_SS]
puts "cts: mean arrival at SS, clk [format %.1f $core_arrival] ps, s_axi_aclk [format %.1f $axi_arrival] ps"
set added 0
while {$axi_arrival < $core_arrival - $clock_root_tolerance && $added < 64} {
  insert_buffer -buffer_cell $clock_delay_buffer -net s_axi_aclk \
    -buffer_name axi_clock_delay_$added -net_name axi_clock_delay_$added
  incr added
  estimate_parasitics -placement
  set axi_arrival [mean_clock_arrival s_axi_aclk func_SS]
}
puts "cts: $added delay buffers at the s_axi_aclk root, mean arrival [format %.1f $axi_arrival] ps"

# Delay the clock of each slice until its mean register arrival, the pin's
# arrival plus the mean insertion at the pin's slew, reaches the slice aim
# before the spine's mean arrival. The tree counts the time behind the
# outer slices' own buffers, but not the insertion behind the pin.
set target [mean_clock_arrival clk func_SS]
set aim [expr {$target + $slice_clock_aim}]
foreach name [lsort [dict keys $slice_sites]] {
  set added 0
  set reference [slice_reference $name func_SS]
  set before $reference
  while {$aim - $reference > $slice_clock_step && $added < 16} {
    delay_slice_clock $name 1 clock_delay_$added
    incr added
    detailed_placement
    estimate_parasitics -placement
    set reference [slice_reference $name func_SS]
  }
  puts [format "cts: %s mean register arrival %.1f ps, %.1f ps before, against %.1f ps (spine %.1f ps), %d delay buffers" \
    $name $reference $before $aim $target $added]
}

# Route each far slice's clock, from the tree's leaf buffer in the spine to
# the pin, at four times the spacing. Sign-off's extraction puts a wire's
# coupling at its far end, and at the least spacing 15 of the 23 fF of a
# far south slice's 160 um leg were coupling to its neighbours (release
# 1.3), so the leg's wire delay, the same at both corners, put those
# slices' references 15 to 22 ps later against the spine's at FF than at
# SS, by amounts that changed with each route's neighbours; at four times
# the spacing the gap was 7 to 13 ps (run r14g). The router keeps no wide
# rule on M4 to M7, whose width tables skip from the least width to five
# times it, so the rule sets the spacing alone.
set far_clock_rule far_clock
set far_clock_layers M4:M7
create_ndr -name $far_clock_rule -spacing [list $far_clock_layers *4]
foreach name [lsort [dict keys $slice_sites]] {
  if {[lindex [dict get $slice_sites $name] 2] != 2} { continue }
  set iterm [[$block findInst $name] findITerm $slice_clock_pin]
  set legs {}
  while 1 {
    set net [$iterm getNet]
    lappend legs $net
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { break }
    set inst [$driver getInst]
    if {![regexp "^${name}_(clock_buffer|clock_delay_)" [$inst getName]]} { break }
    set iterm [$inst findITerm A]
  }
  foreach net $legs {
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    assign_ndr -ndr $far_clock_rule -net [$net getName]
    $net setDoNotTouch $kept
  }
  puts "cts: $name clock on $far_clock_rule, [join [lmap net $legs {$net getName}] {, }]"
}

# Delay the clock of each head's port registers, behind the head's port
# clock gate, until its late arrival is the mean late arrival of the clk
# registers, which the port budgets count from. The tree builder balances
# this shallow gated branch coarsely, and at sign-off the south head
# inputs were captured 69 ps before the mean arrival.
proc late_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc gated_registers {gate} {
  set found {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { continue }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend found [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $found
}

set registers {}
foreach pin [all_registers -clock_pins -rise_clock clk -edge_triggered] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro]} { continue }
  lappend registers $pin
}
set target [late_arrival $registers]
foreach gate [$block getInsts] {
  if {![string match {g_head*.u_ingress.u_port_gate.u_icg} [$gate getName]]} { continue }
  set pins [gated_registers $gate]
  set added 0
  set arrival [late_arrival $pins]
  while {$target - $arrival > $clock_root_tolerance && $added < 8} {
    set net [[$gate findITerm GCLK] getNet]
    set name [regsub -all {[^A-Za-z0-9]+} [$gate getName] _]
    insert_buffer -buffer_cell $clock_delay_buffer -net [$net getName] \
      -buffer_name ${name}_delay_$added -net_name ${name}_delay_$added
    incr added
    estimate_parasitics -placement
    set arrival [late_arrival $pins]
  }
  puts [format "cts: %s, %d registers at %.1f ps against %.1f ps, %d delay buffers" [$gate getName] \
    [llength $pins] $arrival $target $added]
}

# The head inputs also reach registers outside the port clock gates: each
# head's port_valid. At sign-off of the development build (run r12f), head
# 7's was the top's worst setup path (+3.7 ps): the top's part of that
# south head input is 288 ps of its 330 ps budget, and the register's early
# clock arrival came 69 ps before the reference register's late one (the
# OCV derates on both, and 35 ps before the mean). Delay the clock pins of
# these registers alone, on their own leaf nets, as useful skew, while
# their late arrival stays short of a lead past the mean late arrival, and
# take back a buffer that carries them past it: sign-off holds a port
# register within 37.0 ps (5% of the period) of its mean arrival, and at
# run r13c, with a lead of 30 ps and no bound, head 1's read 38.1 ps, 2.6
# ps more than here. The lead of 27 ps keeps 7 ps of that bound in hand.
# Their own paths onward stay inside the head's ingress, and the repair
# after this step closes them.
set head_register_lead 27
set head_input_ports {head*_valid head*_record[*]}
set register_clock_pin CLK
set gated [dict create]
foreach gate [$block getInsts] {
  if {![string match {g_head*.u_ingress.u_port_gate.u_icg} [$gate getName]]} { continue }
  foreach pin [gated_registers $gate] { dict set gated [string map {\\ {}} [get_full_name $pin]] 1 }
}
set leaves [dict create]
foreach endpoint [get_fanout -from [get_ports $head_input_ports] -endpoints_only -flat] {
  set cell [get_cells -quiet -of_objects $endpoint]
  if {[llength $cell] != 1} { continue }
  set inst [$block findInst [get_full_name $cell]]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} { continue }
  set clock [$inst findITerm $register_clock_pin]
  if {$clock eq "NULL"} { continue }
  set name [$inst getName]/$register_clock_pin
  if {[dict exists $gated [string map {\\ {}} $name]]} { continue }
  dict set leaves [[$clock getNet] getName] $name 1
}
set delayed 0
dict for {leaf names} $leaves {
  set pins [get_pins [dict keys $names]]
  set arrival [late_arrival $pins]
  set added 0
  set base [regsub -all {[^A-Za-z0-9]+} [lindex [dict keys $names] 0] _]
  while {$target + $head_register_lead - $arrival > $clock_root_tolerance && $added < 8} {
    insert_buffer -buffer_cell $clock_delay_buffer -load_pins $pins \
      -buffer_name ${base}_delay_$added -net_name ${base}_delay_$added
    estimate_parasitics -placement
    set arrival [late_arrival $pins]
    if {$arrival > $target + $head_register_lead} {
      set over [expr {$arrival - $target - $head_register_lead}]
      set driver [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] -filter "direction == output"]
      set buffer [get_cells -quiet -of_objects $driver]
      if {[llength $buffer] != 1 || ![string match ${base}_delay_* [get_full_name $buffer]]} {
        error "no delay buffer before [get_full_name [lindex $pins 0]]"
      }
      remove_buffers $buffer
      estimate_parasitics -placement
      set arrival [late_arrival $pins]
      puts [format "cts: head input registers on %s, a delay buffer taken back %.1f ps past the lead, at %.1f ps" \
        $leaf $over $arrival]
      break
    }
    incr added
    incr delayed
  }
  if {$added} {
    puts [format "cts: head input registers on %s, %d at %.1f ps against %.1f ps, %d delay buffers" $leaf \
      [llength $pins] $arrival [expr {$target + $head_register_lead}] $added]
  }
}
puts "cts: [dict size $leaves] leaf nets with head input registers outside the port gates, $delayed delay buffers"
detailed_placement

# read the constraints against the trees
read_modes
estimate_parasitics -placement
report_clock_skew -digits 1
puts "cts: before repair, wns [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"

# repair setup, then hold at both corners
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# report
estimate_parasitics -placement
report_clock_skew -digits 1
report_checks -path_delay max -group_path_count $path_count -fields {slew cap fanout} -digits 1 > $build_dir/reports/cts_paths.txt
report_checks -path_delay min -group_path_count $path_count -fields {slew cap fanout} -digits 1 > $build_dir/reports/cts_hold_paths.txt
puts "cts: mean arrival at SS, clk [format %.1f [mean_clock_arrival clk func_SS]] ps, s_axi_aclk [format %.1f [mean_clock_arrival s_axi_aclk func_SS]] ps"
puts "cts: wns [format %.1f [sta::worst_slack -max]] ps, tns [format %.1f [sta::total_negative_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"
report_cell_usage

write_stage cts
