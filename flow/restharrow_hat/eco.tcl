# Top level timing ECO on the routed design

source [file dirname [info script]]/settings.tcl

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

# Time every net on exact extraction, as the slice's ECO does.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco.spef
read_spef $build_dir/eco.spef
puts "eco: before, wns [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"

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
puts "eco: [llength $spaced] far slice nets over [format %.0f $far_leg_product_limit] ps of resistance times coupling spaced on $far_leg_rule, wns [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"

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
