# Top level timing ECO on the routed design

source [file dirname [info script]]/settings.tcl

# Balance the slices by their insertion on the open extraction, which
# make site-legs reads, and not the view's table (see the slice's
# open_insertion.tcl).
if {$slice_open_insertion_file eq "" || ![file readable $slice_open_insertion_file]} {
  puts "eco: no slice insertion table on the open extraction: set TOP_SLICE_OPEN_INSERTION"
  exit 1
}
set slice_insertion_file $slice_open_insertion_file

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

# The masters of the cells that balance a slice (balance_cells).
proc chain_masters {name} {
  return [lmap inst [balance_cells $name] {[$inst getMaster] getName}]
}

# Give the cells that balance a slice these masters, in the same order.
proc set_chain_masters {name masters} {
  foreach inst [balance_cells $name] master $masters {
    if {$inst eq "" || $master eq ""} { continue }
    if {[[$inst getMaster] getName] ne $master} { replace_cell [get_cells [$inst getName]] $master }
  }
}

# Give a slice's clock chain one delay buffer more (step 1), next to its
# pin or its own clock buffer, or take that one out (step -1), and return
# the nets that the change touched and the cells that it added. The tags
# count from 100, clear of the route stage's rounds, and keep the form of
# name that the floorplan check takes for a slice's clock cells.
set trim_tag 100
proc step_slice_chain {name step tag} {
  set block [ord::get_db_block]
  set touched {}
  set added {}
  if {$step > 0} {
    foreach buffer [delay_slice_clock $name 1 trim_${tag}] {
      lappend added $buffer
      foreach iterm [[$block findInst $buffer] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend touched [$net getName] }
      }
    }
  } else {
    set net [shorten_slice_clock $name]
    if {$net ne ""} { lappend touched [$net getName] }
  }
  return [list $touched $added]
}

# Balance each slice on exact extraction, where the global routes had read
# the far slices' clocks up to 50 ps off. A threshold swap moves a slice's
# reference about half as much at FF as at SS, a delay buffer about 0.6
# times as much, and a swap moves it most at the buffer that takes the slow
# edge off a far slice's leg; so one swap at a time, or a fixed model of a
# buffer's step, left far slices off centre between the corners where a
# pair of swaps or a buffer fewer would have centred them (release 1.3:
# u_slice_3 at -0.2 and +14.2 ps, where a pair of swaps gave -6.3 and
# +9.3). Each slice beyond 0.6 of the tolerance is therefore searched in
# full (search_slice_clock): with its delay buffers as they are, with one
# more and with one fewer, keeping the best if it gains 1 ps. The search
# times each choice on the open extraction, and new or resized cells'
# short nets read as ideal until they are routed and extracted again. With
# structural 0 only thresholds change, which needs no route.
proc balance_slices {stage round structural} {
  global slice_sites slice_balance_tolerance build_dir slice_delay_buffer
  read_open_parasitics
  set targets [list [mean_clock_arrival clk func_SS] [mean_clock_arrival clk func_FF]]
  set limit [expr {$slice_balance_tolerance * 0.6}]
  set block [ord::get_db_block]
  set touched {}
  set moved {}
  foreach name [lsort [dict keys $slice_sites]] {
    lassign [slice_offsets $name $targets] offset_ss offset_ff
    set before [format "%+.1f ps at SS and %+.1f ps at FF" $offset_ss $offset_ff]
    set worst [expr {max(abs($offset_ss), abs($offset_ff))}]
    if {$worst <= $limit} {
      puts [format "eco: %s, %s %s from the spine's mean on the open extraction, chain %s" $stage $name $before \
        [join [lmap inst [balance_cells $name] {[$inst getMaster] getName}] { }]]
      continue
    }
    set sizes [expr {$structural ? 1 : 0}]
    lassign [search_slice_clock $name $targets $sizes] worst offset_ss offset_ff resized
    set note ""
    if {$structural && $worst > $limit} {
      # Try the chain with one delay buffer more, and with one fewer where
      # it has one to spare, each searched in full, and keep the best of
      # the three if it gains 1 ps. A far slice keeps the delay buffer at
      # the end of its leg, whose removal would have the leg drawn again
      # (see chain_cell_sizable).
      set kept [chain_masters $name]
      set best [list $worst $offset_ss $offset_ff 0 $kept $resized]
      set delays [llength [lsearch -all -inline -not -glob [lmap inst [slice_clock_chain $name] {$inst getName}] *_clock_buffer]]
      set spare [expr {$delays - ([llength [get_cells -quiet ${name}_clock_buffer]] ? 1 : 0)}]
      set steps [expr {$spare > 0 ? {1 -1} : {1}}]
      foreach step $steps {
        lassign [step_slice_chain $name $step [incr ::trim_tag]] nets cells
        lappend touched {*}$nets
        lappend moved {*}$cells
        lassign [search_slice_clock $name $targets $sizes] trial trial_ss trial_ff trial_resized
        if {$trial < [lindex $best 0] - 1.0} {
          set best [list $trial $trial_ss $trial_ff $step [chain_masters $name] $trial_resized]
        }
        lassign [step_slice_chain $name [expr {-$step}] [incr ::trim_tag]] nets cells
        lappend touched {*}$nets
        lappend moved {*}$cells
        set_chain_masters $name $kept
      }
      lassign $best worst offset_ss offset_ff step masters best_resized
      if {$step != 0} {
        lassign [step_slice_chain $name $step [incr ::trim_tag]] nets cells
        lappend touched {*}$nets
        lappend moved {*}$cells
        set_chain_masters $name $masters
        set resized $best_resized
        lassign [slice_offsets $name $targets] offset_ss offset_ff
        set worst [expr {max(abs($offset_ss), abs($offset_ff))}]
        set note [expr {$step > 0 ? ", one delay buffer added" : ", one delay buffer taken out"}]
      }
    }
    foreach inst_name $resized {
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} { continue }
      lappend moved $inst_name
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend touched [$net getName] }
      }
    }
    puts [format "eco: %s, %s %s, now %+.1f ps at SS and %+.1f ps at FF from the spine's mean on the open extraction%s, chain %s" \
      $stage $name $before $offset_ss $offset_ff $note [join [lmap inst [balance_cells $name] {[$inst getMaster] getName}] { }]]
  }
  read_spef $build_dir/eco.spef
  return [list [lsort -unique $touched] [lsort -unique $moved]]
}

# Place the cells that a balance added or resized, with every other cell
# held, route the nets that it touched and extract again.
proc route_balance {stage touched moved} {
  global build_dir platform_dir
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $moved [$inst getName]] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked [$inst getName]
    }
  }
  detailed_placement
  foreach name $locked { [$block findInst $name] setPlacementStatus PLACED }
  foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} { continue }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "eco: $stage, [llength $moved] clock cells placed and [llength $touched] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $build_dir/reports/eco_drc.rpt -verbose 0
  if {[info exists ::env(TOP_MEND_HOOK)] && $::env(TOP_MEND_HOOK) ne ""} {
    uplevel #0 { source $::env(TOP_MEND_HOOK) }
  }
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/eco.spef
  read_spef $build_dir/eco.spef
}

# Space apart the legs of the worst paths on sign-off's extraction where
# it reads them much slower than this one. The open extractor puts a
# leg's coupling at the far end of its resistance, and on the 160 um legs
# of the south heads, at three times the spacing, it read 5 to 17 ps more
# than the router's extraction on each leg (release 1.3's layout), so
# head 6's port_valid, whose path crosses two, read 26.9 ps less slack at
# sign-off, over the 16 ps that the route stage keeps for that gap. Each
# leg on the worst paths of that extraction with a gap over the limit is
# routed again at wider spacing with the far legs below.
proc pin_late {pin} {
  return [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}
proc extraction_gap_nets {} {
  global extraction_gap_paths extraction_gap_limit
  read_open_parasitics
  set legs {}
  foreach path [find_timing_paths -path_delay max -scenes func_SS -group_path_count $extraction_gap_paths \
      -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack] {
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {$previous ne "" && [get_property $pin direction] ne "output"} {
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net]} { dict set legs [get_full_name $net] [list $previous $pin] }
      }
      set previous $pin
    }
  }
  set open {}
  dict for {name pins} $legs {
    lassign $pins from to
    dict set open $name [expr {[pin_late $to] - [pin_late $from]}]
  }
  global build_dir
  read_spef $build_dir/eco.spef
  set found {}
  dict for {name pins} $legs {
    lassign $pins from to
    set gap [expr {[dict get $open $name] - ([pin_late $to] - [pin_late $from])}]
    if {$gap > $extraction_gap_limit} {
      lappend found $name
      puts [format "eco: %s reads %.1f ps slower on the open extraction" $name $gap]
    }
  }
  return $found
}
set gap_nets [extraction_gap_nets]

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
create_ndr -name $gap_leg_rule -spacing [list [string map {- :} $gap_leg_layers] $gap_leg_spacing]
if {[llength $spaced] || [llength $rerouted] || [llength $gap_nets]} {
  foreach name $gap_nets {
    set net [$block findNet $name]
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    assign_ndr -ndr $gap_leg_rule -net $name
    $net setDoNotTouch $kept
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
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
puts "eco: [llength $spaced] far slice nets over [format %.0f $far_leg_product_limit] ps of resistance times coupling spaced on $far_leg_rule, [llength $gap_nets] legs on $gap_leg_rule, wns [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"

# Balance the slices once the far legs and the spaced legs are routed,
# since their neighbours move the far slices' clock legs: at run r14c
# the far legs' routes after the balance moved the far south slices 2.6
# to 3.9 ps later at both corners.
for {set round 0} {$round < $slice_balance_rounds} {incr round} {
  global_route -start_incremental
  lassign [balance_slices "exact extraction, round $round" $round 1] touched moved
  if {![llength $touched] && ![llength $moved]} {
    global_route -end_incremental
    break
  }
  route_balance "round $round" $touched $moved
}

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
# over 90% of the slew limit on the open extraction that sign-off runs, in
# up to two rounds, each read on that extraction again. This extraction had
# read far_repeater_2313/A under 80% of the limit where sign-off read 360.8
# ps (release 1.4's first layout, commit 5364a07), since sign-off's
# extraction puts a leg's coupling at its far end. A leg that already
# has the far legs' rule, or is still over after the first round, takes
# three times the spacing.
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
set far_leg_wide_rule ${far_leg_rule}_wide
set far_leg_wide_spacing *3
create_ndr -name $far_leg_wide_rule -spacing [list [string map {- :} $far_leg_layers] $far_leg_wide_spacing]
for {set round 0} {$round < 2} {incr round} {
  read_open_parasitics
  set over [far_leg_slews [expr {$slew_limit * 0.9}]]
  read_spef $build_dir/eco.spef
  if {![llength $over]} { break }
  global_route -start_incremental
  foreach entry $over {
    lassign $entry net slew
    set current [$net getNonDefaultRule]
    set rule [expr {$round > 0 || ($current ne "NULL" && [$current getName] eq $far_leg_rule) ? $far_leg_wide_rule : $far_leg_rule}]
    puts "eco: round $round, [$net getName] routed again on $rule ([format %.1f $slew] ps on the open extraction)"
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    assign_ndr -ndr $rule -net [$net getName]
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
# Balance once more on the routes as they are now, which the repairs and
# the far legs' routes have moved, and then set the thresholds on that
# route, which no route follows.
global_route -start_incremental
lassign [balance_slices "repaired" [expr {$slice_balance_rounds + 1}] 1] touched moved
if {[llength $touched] || [llength $moved]} {
  route_balance "repaired" $touched $moved
} else {
  global_route -end_incremental
}
balance_slices "routed again" 0 0
read_modes
read_spef $build_dir/eco.spef
puts "eco: after, wns [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"
read_open_parasitics
set targets [list [mean_clock_arrival clk func_SS] [mean_clock_arrival clk func_FF]]
foreach name [lsort [dict keys $slice_sites]] {
  lassign [slice_offsets $name $targets] offset_ss offset_ff
  puts [format "eco: final, %s %+.1f ps at SS and %+.1f ps at FF from the spine's mean on the open extraction" $name $offset_ss $offset_ff]
}
file delete $build_dir/balance.def

write_db $build_dir/eco.odb
puts "eco: done"
