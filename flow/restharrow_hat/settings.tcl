# Top level settings

# inputs
set design restharrow_hat
set platform_dir $::env(PLATFORM_DIR)
set build_dir $::env(TOP_BUILD)
set netlist $::env(TOP_NETLIST)
set sdc_file $::env(TOP_SDC)
set slice_lef $::env(TOP_SLICE_LEF)
set slice_lib $::env(TOP_SLICE_LIB)
set slice_insertion_file [expr {[info exists ::env(TOP_SLICE_INSERTION)] ? $::env(TOP_SLICE_INSERTION) : ""}]
set slice_open_insertion_file [expr {[info exists ::env(TOP_SLICE_OPEN_INSERTION)] ? $::env(TOP_SLICE_OPEN_INSERTION) : ""}]
set slice_master attribution_slice

# Pin the thread count, since results repeat only at a fixed count.
set threads 8
set_thread_count $threads

# libraries, slow corner
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set vt_tags {R L SL}
set cell_lefs {}
set cell_libs {}
foreach tag $vt_tags {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  foreach group {AO_${tag}VT_SS_nldm_211120.lib.gz INVBUF_${tag}VT_SS_nldm_220122.lib.gz \
                 OA_${tag}VT_SS_nldm_211120.lib.gz SEQ_${tag}VT_SS_nldm_220123.lib \
                 SIMPLE_${tag}VT_SS_nldm_211120.lib.gz} {
    lappend cell_libs $platform_dir/lib/NLDM/asap7sc7p5t_[subst $group]
  }
}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DFFASRHQN* SDFL* DHL* DLL* ICG*}

# The register files inside the slices are read too, so that the
# constraints on them find their cells as in synthesis.
set macro_libs [list $platform_dir/lib/NLDM/fakeregfile_64x64.lib $platform_dir/lib/NLDM/fakeregfile_128x64.lib]

# floorplan
set site asap7sc7p5t
set edge_margin 8.0
set channel_width 10.0
set channel_width_max 12.0
set spine_height_east 64.0
set slice_halo 2.0
# The spine's M5 straps stopped 0.18 um short of the north near slice's pin
# edge at first, against 1.18 um at the south ones, and its M5 pins there
# left 30 spacing markers once the pins were kept off the strap columns.
set pin_edge_m5_clearance 1.2
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Slice sites by column (0 west, 1, 2), tier (south or north of the spine,
# 1 next to it, 2 beyond) and orientation. North slices are mirrored so that
# their pin edge faces the spine.
set slice_sites {
  u_slice_0 {0 north 2 MX}
  u_slice_1 {0 north 1 MX}
  u_slice_2 {0 south 1 R0}
  u_slice_3 {0 south 2 R0}
  u_slice_4 {1 south 1 R0}
  u_slice_5 {1 south 2 R0}
  u_slice_6 {2 south 1 R0}
  u_slice_7 {2 south 2 R0}
}

# pins
set pin_inset 0.1
set notch_pin_start 1.0
set pin_pitch_tracks 3
set pin_edge_clearance 0.2
set west_pin_layers {M4 M6}
set south_pin_layers {M5 M7}
set north_pin_layers {M5 M7}
set notch_south_layer M5
set notch_west_layer M4
set west_heads {head0 head1 head2 head3}
set south_heads {{head4 head5} {head6 head7}}

# routing
set signal_layers M2-M7
set clock_layers M4-M7

# power grid
set supply_net VDD
set ground_net VSS
set rail_width 0.018
set rail_pitch 0.54
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 2.16
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 4.32
set m7_width 0.544
set m7_pitch 8.64
set m8_width 1.6
set m8_spacing 1.0
# M8 at half the M9 pitch: the analysis puts each slice's current on the
# grid nodes at its centre, and from there it climbs through the M7 to M8
# vias over the slice. The grid stage's estimate (make top-ir) read 1.784%
# at 21.6 um and 0.784% at 10.8 um; twice the M9 straps gave 1.596%, and
# twice the M7 straps over the slices, which the far legs need, 0.953%.
set m8_pitch 10.8
set m9_width 1.6
set m9_pitch 21.6
set m6_m7_cut_pitch {0.34 0.08}
# static drop estimate of the grid stage: the power of a slice in the
# closure's sign-off run on the workload, the supply, the resistance that
# the platform leaves out on M8 and M9 (the extraction rules' values, in
# the platform's unit per micron of a wire of minimum width) and the step
# of the source points along each M9 strap
set slice_power 0.108
set supply_voltage 0.7
set ir_layer_resistance {M8 0.0084 M9 0.0089}
set ir_source_step 2.0
set m8_m9_cut_pitch 0.114

# scan
set scan_enable_port scan_en
set scan_twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}
set tie_low_master TIELOx1_ASAP7_75t_R

# The top's own chains, by clock, with the bits of scan_in and scan_out
# that each takes; bits 31 to 0 run through the slices.
set scan_ports {
  clk {32 33 34 35}
  s_axi_aclk {36}
}
set first_stage_pattern {_sync\.stage\\?\[0\\?\]}

# placement
set place_hook [expr {[info exists ::env(TOP_PLACE_HOOK)] ? $::env(TOP_PLACE_HOOK) : ""}]
set place_density 0.55
set far_repeater_master BUFx4f_ASAP7_75t_R
set port_buffer BUFx4_ASAP7_75t_R
set south_repeater_master BUFx4f_ASAP7_75t_R
set south_repeater_pitch 0.864
# The south head legs keep three times the spacing from their neighbours.
# Sign-off's extraction puts the coupling of a leg at the far end of its
# resistance, and read them up to 61 ps slower than the flow's own
# extraction did, with M7 alone as with M5 to M7; with twice the spacing
# the gap fell to 16 ps. The width table of M5 to M7 allows no wider wire
# below 0.12 um.
set south_leg_layers M5-M7
set south_leg_rule south_leg
set south_leg_spacing *3
# The legs to the far slices cross the near slice on M7, the layer that
# the slices leave free, with M6 for their jogs: on M5 to M7 the outputs of
# the far slices reached their repeaters over the slew limit in some runs.
set far_leg_layers M6-M7
# In the timing ECO, the far slices' nets whose resistance times coupling
# on the flow's extraction exceeds the limit get this rule (see eco.tcl).
# At c689a36 the nets over the slew limit at sign-off read 107 ps and more.
# A limit of 75 ps took 313 nets, and at three times the spacing the router
# left 235 markers at the near slices' pin edges; 95 ps takes about 60.
set far_leg_rule far_leg
set far_leg_spacing *2
set far_leg_product_limit 95.0
# In the timing ECO, the legs of the worst paths on sign-off's extraction
# that it reads this much slower than the flow's get five times the
# spacing (see eco.tcl).
set extraction_gap_paths 10
set extraction_gap_limit 5.0
set gap_leg_rule gap_leg
set gap_leg_layers M5-M7
set gap_leg_spacing *5
set scan_enable_slice_master BUFx16f_ASAP7_75t_R
set scan_enable_cluster_master BUFx4f_ASAP7_75t_R
set scan_enable_cluster_pitch 20.0
set scan_enable_cluster_size 24
set scan_enable_region_master BUFx12f_ASAP7_75t_R
set scan_enable_region_pitch 80.0
set scan_enable_region_size 16
set place_seed 1
set hint_port_pattern {u_hint_merge.u_hint_port.*}
set hint_port_box {140.0 740.0 192.0 776.0}
set setup_margin 0

# clock trees
set slice_clock_pin clk
# clock slew at the slices' pins before the trees, as at eff714e (23 to 53 ps)
set slice_clock_slew 40
# clock slew at the slices' pins for their budget views, and the top's clock
# period, setup and hold uncertainty and late and early derates, as its
# constraints set them
set budget_view_slews {SS 40 FF 25}
set budget_view_timing {740.7 22 8 1.05 0.95}
set slice_clock_master BUFx16f_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_root_buffer BUFx12_ASAP7_75t_SL
set clock_wire_layer M5
set clock_max_skew 40
set clock_delay_buffer BUFx4_ASAP7_75t_SL
set clock_root_tolerance 10
# The tree builder balances the mean arrival of its macro tree, the slices'
# pins plus their views' insertion, against the registers', and at eff714e
# its slices came out 0 to 58 ps later than it aimed. Its copy of the view
# therefore carries the mean insertion plus this bias, so that every slice
# comes out early, and delay buffers then bring each to the slice aim, some
# way before the spine's mean. The route stage trims the rest on the final
# global routes, in rounds, starting from a first guess of a delay buffer's
# step.
set tree_insertion_bias 80
set slice_clock_aim -15
set slice_clock_step 5
set slice_trim_step 20
set slice_trim_rounds 3
# The slices' delay buffers take the middle threshold, so that the ECO can
# tune each slice both ways by swapping thresholds on exact extraction,
# where the global routes had read the far slices' clocks up to 40 ps off.
set slice_delay_buffer BUFx4_ASAP7_75t_L
# The ECO's balance may give a slice's delay buffers these sizes (see
# search_slice_clock).
set slice_delay_sizes {BUFx2 BUFx3 BUFx4 BUFx5}
set slice_balance_tolerance 10
set slice_balance_rounds 2
set hold_margin 10
# Repair routed setup to a margin of the largest gap measured between the
# flow's extraction and sign-off's on the worst paths: 26.9 ps at head 6's
# port_valid on release 1.3's layout, and 25.5 ps at head 5's at run r14g
# (make correlation). Sign-off's extraction reads each 160 um leg of the
# south heads 5 to 20 ps slower than the flow's, and those heads' input
# paths cross two.
set route_setup_margin 27

# routing
set layer_adjustment 0.25
set fill_masters {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${cell}_ASAP7_75t_$vt
  }
}
set route_hook [expr {[info exists ::env(TOP_ROUTE_HOOK)] ? $::env(TOP_ROUTE_HOOK) : ""}]
set eco_hook [expr {[info exists ::env(TOP_ECO_HOOK)] ? $::env(TOP_ECO_HOOK) : ""}]

# reports
set path_count 10
set slew_limit 320

# Read the kit, the slice views and the libraries of one corner.
proc read_libraries {} {
  global tech_lef cell_lefs cell_libs macro_libs slice_lef slice_lib
  read_lef $tech_lef
  foreach lef $cell_lefs { read_lef $lef }
  read_lef $slice_lef
  foreach lib [concat $cell_libs $macro_libs] { read_liberty $lib }
  read_liberty $slice_lib
}

# Find where each channel between two south columns crosses the channel
# between the two south tiers, west to east, as {x0 y0 x1 y1} in um.
proc channel_crossings {} {
  global slice_sites
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set columns {}
  dict for {name site} $slice_sites {
    lassign $site column side tier
    if {$side ne "south"} { continue }
    set box [[$block findInst $name] getBBox]
    dict set columns $column $tier [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
      {expr {$value / double($dbu)}}]
  }
  set order [lsort -integer [dict keys $columns]]
  set crossings {}
  foreach west [lrange $order 0 end-1] east [lrange $order 1 end] {
    set x0 [lindex [dict get $columns $west 2] 2]
    set y0 [lindex [dict get $columns $west 2] 3]
    set x1 [lindex [dict get $columns $east 1] 0]
    set y1 [lindex [dict get $columns $east 1] 1]
    lappend crossings [list $x0 $y0 $x1 $y1]
  }
  return $crossings
}

# Write a stage's checkpoint, database and DEF.
proc write_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
  write_def $build_dir/$name.def
  puts "stage $name written"
}

# Return the cell, register file and slice views of one corner.
proc corner_libraries {corner} {
  global cell_libs macro_libs slice_lib
  return [lmap lib [concat $cell_libs $macro_libs [list $slice_lib]] {string map [list _SS_ _${corner}_ _SS. _${corner}.] $lib}]
}

# Read the views of both corners into a loaded design, and time both modes
# at both corners, so that the repairs see functional setup and the hold of both.
proc read_scenes {} {
  global design
  foreach lib [lsort -unique [concat [corner_libraries SS] [corner_libraries FF]]] {
    read_liberty $lib
  }
  foreach mode {func shift} {
    read_sdc -mode $mode constraints/$design/$mode.sdc
  }
  foreach mode {func shift} {
    foreach corner {SS FF} {
      define_scene ${mode}_$corner -mode $mode -liberty [corner_libraries $corner]
    }
  }
}

# Read both modes' constraints again once the trees are built, so that the
# port budgets count from their mean arrival.
proc read_modes {} {
  global design
  set ::clock_tree_built 1
  foreach mode {func shift} {
    read_sdc -mode $mode constraints/$design/$mode.sdc
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  set_mode func
}

# Time the slices in the layout stages by their port budgets instead of
# their views, so that the top closes its side of every slice pin against
# the budget and not against what one slice layout leaves it. The copies
# have constant arcs: an output changes at its late budget in the slow view
# and at its early budget in the fast one, and an input is checked against
# its budgets in the same way. Sign-off and the final reports read the views.
proc use_budget_views {} {
  global slice_lib slice_insertion_file build_dir budget_view_slews budget_view_timing
  file mkdir $build_dir/budget
  lassign $budget_view_timing period setup hold late early
  foreach corner {SS FF} check {late early} {
    set view [string map [list _SS. _${corner}.] $slice_lib]
    set table [string map [list _SS. _${corner}.] $slice_insertion_file]
    exec python3 flow/budget_view.py --lib $view --insertion $table --slew [dict get $budget_view_slews $corner] \
      --period $period --setup-uncertainty $setup --hold-uncertainty $hold --late-derate $late --early-derate $early \
      --check $check --out $build_dir/budget/[file tail $view] >@ stdout
  }
  set slice_lib $build_dir/budget/[file tail $slice_lib]
}

# Return a slice's mean register clock arrival behind its clock pin, at a
# slew there, from the table that the slice's view session writes.
proc slice_mean_insertion {slew {corner SS}} {
  global slice_insertion_file
  if {$slice_insertion_file eq ""} {
    error "no slice insertion table: set TOP_SLICE_INSERTION"
  }
  set path [string map [list _SS. _${corner}.] $slice_insertion_file]
  set file [open $path]
  set table {}
  while {[gets $file line] >= 0} {
    lassign [split $line \t] tag point value
    if {$tag ne "insertion" || ![string is double -strict $value]} {
      error "cannot parse '$line' in $path"
    }
    lappend table [list $point $value]
  }
  close $file
  set table [lsort -real -index 0 $table]
  if {[llength $table] < 2} {
    error "fewer than two slews in $path"
  }
  foreach low [lrange $table 0 end-1] high [lrange $table 1 end] {
    lassign $low slew0 value0
    lassign $high slew1 value1
    if {$slew <= $slew1} { break }
  }
  return [expr {$value0 + ($value1 - $value0) * ($slew - $slew0) / double($slew1 - $slew0)}]
}

# Return a slice's reference in one scene: the mean arrival at its
# registers, the pin's clock arrival plus the mean insertion at its slew.
proc slice_reference {name scene} {
  global slice_clock_pin
  set pin [get_pins $name/$slice_clock_pin]
  set corner [lindex [split $scene _] end]
  return [expr {[clock_arrival_mid $pin $scene] + [slice_mean_insertion [pin_slew $pin $scene] $corner]}]
}

# Return a pin's late rising slew in one scene. The pin's slew property is
# the largest over all scenes, the slow corner's, and with it the fast
# corner's insertion at u_slice_5 read 0.7 ps high at release 1.3.
proc pin_slew {pin scene} {
  with_output_to_variable text { report_slews -scene $scene -digits 6 $pin }
  if {![regexp {\^ ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising slew at [get_full_name $pin] in $scene: $text"
  }
  return $late
}

# Delay a slice's clock by a chain of delay buffers at its pin, or at the
# input of its own clock buffer, each placed at the pin that it drives, and
# return their names.
proc delay_slice_clock {name count tag} {
  global slice_clock_pin slice_delay_buffer
  set block [ord::get_db_block]
  set load [get_pins $name/$slice_clock_pin]
  set group ""
  if {[llength [get_cells -quiet ${name}_clock_buffer]]} {
    set load [get_pins ${name}_clock_buffer/A]
    set group [[$block findInst ${name}_clock_buffer] getGroup]
  }
  # With a single load the buffer's name gets a number appended, so it is
  # found as the new driver of the load.
  set added {}
  for {set index 0} {$index < $count} {incr index} {
    set net [get_nets -of_objects $load]
    insert_buffer -buffer_cell $slice_delay_buffer -net [get_full_name $net] -load_pins $load \
      -buffer_name ${name}_${tag}_$index -net_name ${name}_${tag}_$index
    set output [get_pins -of_objects [get_nets -of_objects $load] -filter "direction == output"]
    set buffer [$block findInst [get_full_name [get_cells -of_objects $output]]]
    if {$buffer eq "NULL" || [[$buffer getMaster] getName] ne $slice_delay_buffer} {
      error "no delay buffer before [get_full_name $load]"
    }
    lassign [[$block findITerm [get_full_name $load]] getAvgXY] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    if {$group ne "" && $group ne "NULL"} {
      $group addInst $buffer
    }
    set load [get_pins [$buffer getName]/A]
    lappend added [$buffer getName]
  }
  return $added
}

# Return a slice's delay buffers and its own clock buffer, from the pin
# back to the tree.
proc slice_clock_chain {name} {
  global slice_clock_pin
  set block [ord::get_db_block]
  set chain {}
  set iterm [[$block findInst $name] findITerm $slice_clock_pin]
  while 1 {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} { break }
    set inst [$driver getInst]
    if {![regexp "^${name}_(clock_buffer|clock_delay_|trim_)" [$inst getName]]} { break }
    lappend chain $inst
    set iterm [$inst findITerm A]
  }
  return $chain
}

# Return a slice's offsets from the spine's mean arrival, {SS FF}.
proc slice_offsets {name targets} {
  lassign $targets target_ss target_ff
  return [list [expr {[slice_reference $name func_SS] - $target_ss}] [expr {[slice_reference $name func_FF] - $target_ff}]]
}

# Whether a cell of a slice's clock chain may change its size: a far
# slice's own clock buffer and the delay buffer at the end of the tree's
# 160 um leg keep theirs, since their pins move with the size and the
# router draws their long nets again. At run r14a a leg drawn again read
# 15 ps later at FF than the one that it replaced.
proc chain_cell_sizable {name inst chain} {
  if {![regexp "^${name}_" [$inst getName]]} { return 0 }
  if {![llength [get_cells -quiet ${name}_clock_buffer]]} { return 1 }
  return [expr {![string match *_clock_buffer [$inst getName]] && $inst ne [lindex $chain end]}]
}

# Return the buffer of the tree that drives a slice's clock chain, or its
# pin, where it drives nothing else, or "". At a far slice this is the
# tree's leaf in the spine that drives the 160 um leg; its thresholds give
# the balance a step of its own, and its size stays.
proc slice_leg_driver {name} {
  global slice_clock_pin
  set block [ord::get_db_block]
  set chain [slice_clock_chain $name]
  set iterm [expr {[llength $chain] ? [[lindex $chain end] findITerm A] : [[$block findInst $name] findITerm $slice_clock_pin]}]
  set net [$iterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} { return "" }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} { return "" }
  return [$driver getInst]
}

# Return the cells whose thresholds balance a slice: its clock chain, pin
# side first, and the tree's buffer that drives it alone.
proc balance_cells {name} {
  set cells [slice_clock_chain $name]
  set driver [slice_leg_driver $name]
  if {$driver ne ""} { lappend cells $driver }
  return $cells
}

# Try every variant of the cells that balance a slice, timed on the
# parasitics loaded, and leave them with the one whose worse offset is
# least; a variant has to gain 0.2 ps over the cells as they are. Every
# cell of balance_cells may take each threshold; with sizes, the first
# cell from the pin that chain_cell_sizable allows may also take each of
# the sizes of slice_delay_sizes, which keeps a search of four cells to
# 324 choices. Return the worse offset, the offsets at SS and FF, and the
# cells whose size changed.
proc search_slice_clock {name targets sizes} {
  global slice_delay_sizes
  set cells [slice_clock_chain $name]
  set chain [balance_cells $name]
  set masters [lmap inst $chain {[$inst getMaster] getName}]
  set lists {}
  set sizing $sizes
  foreach inst $chain master $masters {
    if {![regexp {^(BUF[^_]+)_ASAP7_75t_(SL|L|R)$} $master -> size vt]} {
      lappend lists [list $master]
      continue
    }
    set sized [expr {$sizing && [lsearch -exact $slice_delay_sizes $size] >= 0 && [chain_cell_sizable $name $inst $cells]}]
    if {$sized} { set sizing 0 }
    set choices [expr {$sized ? $slice_delay_sizes : [list $size]}]
    set variants {}
    foreach choice $choices {
      foreach threshold {SL L R} { lappend variants ${choice}_ASAP7_75t_$threshold }
    }
    lappend lists $variants
  }
  set combos {{}}
  foreach variants $lists {
    set longer {}
    foreach combo $combos {
      foreach variant $variants { lappend longer [concat $combo [list $variant]] }
    }
    set combos $longer
  }
  lassign [slice_offsets $name $targets] best_ss best_ff
  set best_worst [expr {max(abs($best_ss), abs($best_ff))}]
  set best $masters
  set current $masters
  foreach combo $combos {
    foreach inst $chain master $combo old $current {
      if {$master ne $old} { replace_cell [get_cells [$inst getName]] $master }
    }
    set current $combo
    lassign [slice_offsets $name $targets] offset_ss offset_ff
    set worst [expr {max(abs($offset_ss), abs($offset_ff))}]
    if {$worst < $best_worst - 0.2} {
      lassign [list $combo $worst $offset_ss $offset_ff] best best_worst best_ss best_ff
    }
  }
  set resized {}
  foreach inst $chain master $best old $current original $masters {
    if {$master ne $old} { replace_cell [get_cells [$inst getName]] $master }
    if {[regsub {_(SL|L|R)$} $master {}] ne [regsub {_(SL|L|R)$} $original {}]} { lappend resized [$inst getName] }
  }
  return [list $best_worst $best_ss $best_ff $resized]
}

# Take the delay buffer next to a slice's pin out of its chain, and return
# the net that now reaches the pin.
proc shorten_slice_clock {name} {
  set block [ord::get_db_block]
  foreach inst [slice_clock_chain $name] {
    if {[string match ${name}_clock_buffer [$inst getName]]} { continue }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $inst} { lappend loads $iterm }
    }
    odb::dbInst_destroy $inst
    foreach iterm $loads { $iterm connect $input }
    odb::dbNet_destroy $output
    return $input
  }
  return ""
}

# Return a pin's clock arrival in one scene, midway between early and late.
proc clock_arrival_mid {pin scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 6 $pin }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clk arrival at [get_full_name $pin] in $scene"
  }
  return [expr {($early + $late) / 2.0}]
}
