# Top level settings

# inputs
set design restharrow_hat
set platform_dir $::env(PLATFORM_DIR)
set build_dir $::env(TOP_BUILD)
set netlist $::env(TOP_NETLIST)
set sdc_file $::env(TOP_SDC)
set slice_lef $::env(TOP_SLICE_LEF)
set slice_lib $::env(TOP_SLICE_LIB)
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
set slice_clock_master BUFx16f_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_root_buffer BUFx12_ASAP7_75t_SL
set clock_wire_layer M5
set clock_max_skew 40
set clock_delay_buffer BUFx4_ASAP7_75t_SL
set clock_root_tolerance 10
set hold_margin 10
# Repair routed setup to a margin of the largest gap measured between the
# flow's extraction and sign-off's on the worst paths (16.3 ps at a south
# head input, make correlation on the layout with twice the leg spacing).
set route_setup_margin 16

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

# Return the mean of a slice view's largest clock insertion delays, from
# the table of its max_clock_tree_path arc.
proc slice_insertion {lib} {
  set file [open $lib]
  set found 0
  while {[gets $file line] >= 0} {
    if {[string match *max_clock_tree_path* $line]} {
      set found 1
    } elseif {$found && [regexp {values\("([^"]*)"\)} $line -> values]} {
      close $file
      set delays [split $values ,]
      return [expr {[tcl::mathop::+ {*}$delays] / double([llength $delays])}]
    }
  }
  close $file
  error "no max_clock_tree_path arc in $lib"
}
