# Top level timing ECO on the routed design

source [file dirname [info script]]/settings.tcl

# The ECO times the slices by their views, not by the budget views of the
# stages before it. In a session with the budget views the far legs' slews
# read 152.0 ps where the views give 263.5 ps (far_repeater_2071/A at r12e,
# cause not found), and the ECO's slew steps judge those legs.
read_db $build_dir/routed.odb
read_scenes
read_modes
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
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

# Time every net on exact extraction, as the slice's ECO does, with the
# constraints read again on it, so that the port budgets count from the
# mean arrival that sign-off finds. Read before the wires were extracted,
# they put the head ports' reference 10 ps early of sign-off's.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco.spef
read_spef $build_dir/eco.spef
read_modes
read_spef $build_dir/eco.spef
puts "eco: before, wns [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"


# Balance the slices on the open extractor that the sign-off runs use, in
# a session of that tool on the database as it stands. The router's own
# extraction read the far slices' clocks earlier, by a margin that changed
# with each slice's route: at run r12f sign-off read them 3.8 to 11.8 ps
# later at SS, and at run r13, with their clocks on twice the width, 14.1
# to 20.4 ps later, where the ECO had balanced them by a fixed offset for
# each tier. The timer reads those parasitics for the balance alone, and
# the router's extraction again after it.
proc read_open_parasitics {} {
  global build_dir threads tech_lef cell_lefs slice_lef
  write_def $build_dir/balance.def
  set cuts {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT"} { lappend cuts [$layer getName] [$layer getResistance] }
  }
  set ::env(OPEN_EXTRACT_LEFS) [concat [list $tech_lef] $cell_lefs [list $slice_lef]]
  set ::env(OPEN_EXTRACT_DEF) $build_dir/balance.def
  set ::env(OPEN_EXTRACT_CUTS) $cuts
  set ::env(OPEN_EXTRACT_SPEF) $build_dir/balance.spef
  exec openroad -threads $threads -no_splash -exit flow/restharrow_hat/open_extract.tcl \
    > $build_dir/logs/open_extract.log 2>@1
  read_spef $build_dir/balance.spef
}

# delay of a delay buffer's threshold over the lowest one's, SS and FF
set threshold_steps {BUFx4_ASAP7_75t_SL {0 0} BUFx4_ASAP7_75t_L {6 3.5} BUFx4_ASAP7_75t_R {13 7}}

# Balance each slice on exact extraction, where the global routes had read
# the far slices' clocks up to 50 ps off: swap the thresholds of its chain,
# then add delay buffers at the pin where it stays early, or take them out
# where it stays late, route those nets and extract again.
proc balance_slices {stage} {
  global slice_sites slice_balance_tolerance slice_trim_step threshold_steps build_dir
  read_open_parasitics
  set targets [list [mean_clock_arrival clk func_SS] [mean_clock_arrival clk func_FF]]
  set changes {}
  foreach name [lsort [dict keys $slice_sites]] {
    lassign [tune_slice_clock $name $targets] offset_ss offset_ff
    set cells [lmap inst [slice_clock_chain $name] {[$inst getMaster] getName}]
    puts [format "eco: %s, %s %+.1f ps at SS and %+.1f ps at FF from the spine's mean on the open extraction, chain %s" \
      $stage $name $offset_ss $offset_ff [join $cells { }]]
    # Where the worse offset is beyond 0.6 of the tolerance, which leaves the
    # rest to the spread of sign-off's reading, choose how many delay
    # buffers to add or take out by a model of the chain: a buffer gives
    # the route stage's step at SS and 0.6 of it at FF, and each buffer's
    # threshold adds to its lowest one the steps below. The swaps of the
    # next round then set the thresholds on exact extraction.
    set limit [expr {$slice_balance_tolerance * 0.6}]
    set worst [expr {max(abs($offset_ss), abs($offset_ff))}]
    if {$worst > $limit} {
      set base_ss $offset_ss
      set base_ff $offset_ff
      set buffers 0
      foreach inst [slice_clock_chain $name] {
        set master [[$inst getMaster] getName]
        if {![dict exists $threshold_steps $master]} { continue }
        lassign [dict get $threshold_steps $master] step_ss step_ff
        set base_ss [expr {$base_ss - $step_ss}]
        set base_ff [expr {$base_ff - $step_ff}]
        incr buffers
      }
      set best 0
      set best_worst $worst
      foreach count {-2 -1 1 2} {
        set total [expr {$buffers + $count}]
        if {$total < 0} { continue }
        set shifted_ss [expr {$base_ss + $count * $slice_trim_step}]
        set shifted_ff [expr {$base_ff + 0.6 * $count * $slice_trim_step}]
        for {set middle 0} {$middle <= $total} {incr middle} {
          for {set high 0} {$middle + $high <= $total} {incr high} {
            lassign [dict get $threshold_steps BUFx4_ASAP7_75t_L] middle_ss middle_ff
            lassign [dict get $threshold_steps BUFx4_ASAP7_75t_R] high_ss high_ff
            set trial [expr {max(abs($shifted_ss + $middle * $middle_ss + $high * $high_ss),
              abs($shifted_ff + $middle * $middle_ff + $high * $high_ff))}]
            if {$trial < $best_worst - 1.0} {
              set best $count
              set best_worst $trial
            }
          }
        }
      }
      if {$best} { dict set changes $name $best }
    }
  }
  read_spef $build_dir/eco.spef
  return $changes
}

for {set round 0} {$round < $slice_balance_rounds} {incr round} {
  set changes [balance_slices "exact extraction, round $round"]
  if {![dict size $changes]} { break }
  global_route -start_incremental
  set touched {}
  dict for {name count} $changes {
    for {set index 0} {$index < -$count} {incr index} {
      set net [shorten_slice_clock $name]
      if {$net ne ""} { lappend touched [$net getName] }
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked [$inst getName]
    }
  }
  dict for {name count} $changes {
    if {$count <= 0} { continue }
    foreach buffer [delay_slice_clock $name $count eco_trim_$round] {
      foreach iterm [[$block findInst $buffer] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend touched [$net getName] }
      }
    }
  }
  detailed_placement
  foreach name $locked { [$block findInst $name] setPlacementStatus PLACED }
  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { continue }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  dict for {name count} $changes {
    puts "eco: $name, [expr {$count > 0 ? "$count delay buffers added" : "[expr {-$count}] delay buffers taken out"}]"
  }
  global_route -end_incremental
  detailed_route -output_drc $build_dir/reports/eco_drc.rpt -verbose 0
  if {[info exists ::env(TOP_MEND_HOOK)] && $::env(TOP_MEND_HOOK) ne ""} {
    source $::env(TOP_MEND_HOOK)
  }
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/eco.spef
  read_spef $build_dir/eco.spef
}

# Route the far legs near the slew limit again. Their repeaters stand in
# line with the pins, but the router draws some legs round a crowded track
# or a strap over the near slice (one of 168 um drawn as 305 um read 363 ps
# here and 371 ps at sign-off at b125172). A far leg read within 2% of
# sign-off there, so each over 90% of the limit on this extraction loses its
# wire, with the spaced nets below.
set detour_slew_limit [expr {$slew_limit * 0.9}]
set rerouted {}
global_route -start_incremental

dict for {name site} $slice_sites {
  if {[lindex $site 2] != 2} { continue }
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match far_leg_* [$net getName]]} { continue }
    set pin [get_pins $name/[[$iterm getMTerm] getName]]
    if {[$iterm isOutputSignal]} {
      set slew 0.0
      foreach load [get_pins -of_objects [get_nets -of_objects $pin]] {
        if {[get_property $load direction] eq "input"} { set slew [expr {max($slew, [get_property $load slew_max])}] }
      }
    } else {
      set slew [get_property $pin slew_max]
    }
    if {$slew > $detour_slew_limit} {
      lappend rerouted $net
      puts "eco: [$net getName] routed again ([format %.1f $slew] ps)"
    }
  }
}

# Give the far slices' worst coupled nets more spacing. Their
# legs cross the near slice, 165 um and 2.4 to 4 kOhm, and sign-off's
# extraction puts a leg's coupling at its far end: at c689a36 the five legs
# with the largest product of resistance and coupling on this extraction
# (107 to 144 ps) were the five over the slew limit at sign-off (321 to
# 407 ps). Every net on a far slice's pin above the product limit gets the
# rule and is routed again; spacing all of them made the global routes
# 186 ps worse.
set far_nets [dict create]
dict for {name site} $slice_sites {
  if {[lindex $site 2] != 2} { continue }
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getName] eq "clk"} { continue }
    dict set far_nets [string map {\\ {}} [$net getName]] [$net getName]
  }
}
set spef [open $build_dir/eco.spef]
set ids [dict create]
set section ""
set current ""
set products {}
while {[gets $spef line] >= 0} {
  if {[string index $line 0] eq "*"} {
    set word [lindex $line 0]
    switch -- $word {
      *NAME_MAP { set section map; continue }
      *D_NET {
        set section net
        set current [expr {[dict exists $ids [lindex $line 1]] ? [dict get $ids [lindex $line 1]] : ""}]
        set resistance 0.0
        set coupling 0.0
        continue
      }
      *CAP { set section cap; continue }
      *RES { set section res; continue }
      *END {
        if {$current ne ""} { lappend products [list $current [expr {$resistance * $coupling}] $resistance $coupling] }
        set current ""
        set section ""
        continue
      }
    }
    if {$section eq "map"} {
      set name [string map {\\ {}} [lindex $line 1]]
      if {[dict exists $far_nets $name]} { dict set ids [lindex $line 0] [dict get $far_nets $name] }
      continue
    }
  }
  if {$current eq ""} { continue }
  if {$section eq "cap" && [llength $line] == 4} {
    set coupling [expr {$coupling + [lindex $line 3]}]
  } elseif {$section eq "res" && [llength $line] == 4} {
    set resistance [expr {$resistance + [lindex $line 3]}]
  }
}
close $spef
if {[llength $products] < [dict size $far_nets] / 2} {
  puts "eco: only [llength $products] of [dict size $far_nets] far slice nets found in the parasitics"
  exit 1
}
create_ndr -name $far_leg_rule -spacing [list [string map {- :} $far_leg_layers] $far_leg_spacing]
set spaced {}
foreach entry [lsort -real -decreasing -index 1 $products] {
  lassign $entry name product
  if {$product < $far_leg_product_limit} { break }
  lappend spaced $name
}
set report [open $build_dir/reports/far_leg_coupling.rpt w]
puts $report [format "%-34s %12s %10s %10s" net product_ps r_ohm cc_ff]
foreach entry [lrange [lsort -real -decreasing -index 1 $products] 0 [expr {max([llength $spaced], 20) - 1}]] {
  lassign $entry name product resistance coupling
  puts $report [format "%-34s %12.1f %10.0f %10.1f" $name $product $resistance [expr {$coupling * 1000}]]
}
close $report
if {[llength $spaced] || [llength $rerouted]} {
  foreach net [lsort -unique $rerouted] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  foreach name $spaced {
    set net [$block findNet $name]
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    assign_ndr -ndr $far_leg_rule -net $name
    $net setDoNotTouch $kept
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  detailed_route -output_drc $build_dir/reports/eco_drc.rpt -verbose 0
  if {[info exists ::env(TOP_MEND_HOOK)] && $::env(TOP_MEND_HOOK) ne ""} {
    source $::env(TOP_MEND_HOOK)
  }
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/eco.spef
  read_spef $build_dir/eco.spef
} else {
  global_route -end_incremental
}
balance_slices "far legs routed again"
puts "eco: [llength $spaced] far slice nets over [format %.0f $far_leg_product_limit] ps of resistance times coupling spaced on $far_leg_rule, wns [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"

# repair, route the changes and extract again
read_modes
read_spef $build_dir/eco.spef
if {$eco_hook ne ""} {
  source $eco_hook
}

# Take out the hold buffers that the routed design no longer needs where
# setup is short. The tree stage repairs hold on placement estimates, and
# at run r13 it had put two on the D pin of head 6's port_valid, the top's
# worst setup path at sign-off (+7.0 ps, 57 ps of it in those two), while
# the hold slack through them on this extraction was 59.2 ps at FF. A hold
# buffer goes where the setup slack through it is below the bound and the
# hold slack through it, in every mode and corner, keeps the hold margin
# after the guard, which is over the delay of one such buffer at SS. Of a
# chain only the first buffer goes in a round; each round is routed and
# extracted before the next is judged.
set hold_removal_setup 40
set hold_removal_guard 30
set hold_removal_rounds 2
proc removable_hold_buffers {} {
  global hold_removal_setup hold_removal_guard hold_margin
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match hold* [$inst getName]] || [$inst isDoNotTouch]} { continue }
    if {![regexp {^BUF} [[$inst getMaster] getName]]} { continue }
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL"} { continue }
    set driver [$input getFirstOutput]
    if {$driver eq "NULL" || [string match hold* [[$driver getInst] getName]]} { continue }
    set pin [get_pins [$inst getName]/Y]
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {![string is double -strict $setup] || ![string is double -strict $hold]} { continue }
    if {$setup < $hold_removal_setup && $hold > $hold_margin + $hold_removal_guard} {
      lappend found [list $inst $driver $setup $hold]
    }
  }
  return $found
}
set hold_removed 0
for {set round 0} {$round < $hold_removal_rounds} {incr round} {
  set found [removable_hold_buffers]
  if {![llength $found]} { break }
  global_route -start_incremental
  set drivers {}
  foreach entry $found {
    lassign $entry inst driver setup hold
    set name [$inst getName]
    puts [format "eco: round %d, hold buffer %s out, setup %.1f ps and hold %.1f ps through it" $round $name $setup $hold]
    set cells [get_cells -quiet $name]
    if {[llength $cells] != 1} { error "hold buffer $name not found" }
    remove_buffers $cells
    lappend drivers $driver
    incr hold_removed
  }
  foreach driver $drivers {
    set net [$driver getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  detailed_route -output_drc $build_dir/reports/eco_drc.rpt -verbose 0
  if {[info exists ::env(TOP_MEND_HOOK)] && $::env(TOP_MEND_HOOK) ne ""} {
    source $::env(TOP_MEND_HOOK)
  }
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/eco.spef
  read_spef $build_dir/eco.spef
}
puts "eco: $hold_removed hold buffers taken out, wns [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"

# Remove the buffers and inverters that the repair left driving nothing
# (5 at the first run with budget views), and route their input nets again,
# so that no stub stays where their pins were.
# A removed buffer can leave the one before it idle, so they are removed
# until none is left.
proc idle_buffers {} {
  set idle {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || ![regexp {^(BUF|INV)} [$master getName]] || [$inst isDoNotTouch]} { continue }
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} { continue }
    lappend idle $inst
  }
  return $idle
}
set idle [idle_buffers]
set removed 0
if {[llength $idle]} {
  global_route -start_incremental
  set rerouted_inputs {}
  while {[llength $idle]} {
    foreach inst $idle {
      set output [[$inst findITerm Y] getNet]
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      incr removed
      if {$output ne "NULL"} { odb::dbNet_destroy $output }
      if {$input eq "NULL"} { continue }
      if {[llength [$input getITerms]] == 0 && [llength [$input getBTerms]] == 0} {
        odb::dbNet_destroy $input
      } elseif {[$input getWire] ne "NULL"} {
        odb::dbWire_destroy [$input getWire]
      }
    }
    set idle [idle_buffers]
  }
  global_route -end_incremental
  detailed_route -output_drc $build_dir/reports/eco_drc.rpt -verbose 0
  if {[info exists ::env(TOP_MEND_HOOK)] && $::env(TOP_MEND_HOOK) ne ""} {
    source $::env(TOP_MEND_HOOK)
  }
}
puts "eco: $removed buffers that the repair left idle removed"
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco.spef
read_spef $build_dir/eco.spef

# Route again, spaced, every far leg that the repairs and their routes left
# over 80% of the slew limit on this extraction. Sign-off read one leg that
# had kept its route here at 361 ps against 263.5 ps on this extraction
# (1.37 times, as the fourth attempt of run record top-far-legs had seen).
proc far_leg_slews {limit} {
  global slice_sites
  set block [ord::get_db_block]
  set over {}
  dict for {name site} $slice_sites {
    if {[lindex $site 2] != 2} { continue }
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![string match far_leg_* [$net getName]]} { continue }
      set slew 0.0
      foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
        if {[get_property $pin direction] eq "input"} { set slew [expr {max($slew, [get_property $pin slew_max])}] }
      }
      if {$slew > $limit} { lappend over [list $net $slew] }
    }
  }
  return $over
}
set over [far_leg_slews [expr {$slew_limit * 0.8}]]
if {[llength $over]} {
  global_route -start_incremental
  foreach entry $over {
    lassign $entry net slew
    puts "eco: [$net getName] routed again on $far_leg_rule ([format %.1f $slew] ps)"
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    assign_ndr -ndr $far_leg_rule -net [$net getName]
    $net setDoNotTouch $kept
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  detailed_route -output_drc $build_dir/reports/eco_drc.rpt -verbose 0
  if {[info exists ::env(TOP_MEND_HOOK)] && $::env(TOP_MEND_HOOK) ne ""} {
    source $::env(TOP_MEND_HOOK)
  }
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/eco.spef
  read_spef $build_dir/eco.spef
}
puts "eco: after, wns [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"
read_open_parasitics
set targets [list [mean_clock_arrival clk func_SS] [mean_clock_arrival clk func_FF]]
foreach name [lsort [dict keys $slice_sites]] {
  lassign [slice_offsets $name $targets] offset_ss offset_ff
  puts [format "eco: repaired, %s %+.1f ps at SS and %+.1f ps at FF from the spine's mean on the open extraction" $name $offset_ss $offset_ff]
}
file delete $build_dir/balance.def

write_db $build_dir/eco.odb
puts "eco: done"
