# Attribution slice settings

# design
set design attribution_slice
set build build/attribution_slice
set platform $::env(PLATFORM_DIR)
set threads 8

# libraries
set corner SS
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
set thresholds {R L SL}
set macro_masters {fakeregfile_64x64 fakeregfile_128x64}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DFFASRHQN* SDFL* DHL* DLL* ICG*}

# floorplan
set site asap7sc7p5t
set utilization 62.0
set utilization_tolerance 1.0
set placed_utilization_limit 75.0
set core_aspect [expr {126.0 / 96.0}]
set core_margin 1.08
set entry_master fakeregfile_128x64
set tag_master fakeregfile_64x64
set macro_halo 1.08
set macro_row_gap 4.32
set macro_orientations {R0 MY}
set macro_channel_width 14.0
set macro_pin_edge_distance 20.0
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# pins, west to east along the north edge
set pin_edge top
set pin_layers {M3 M5}
set pin_layer_horizontal M4
set pin_corner_margin 2.0
# The top's M7 supply straps over a slice stand in columns at a fixed
# distance from the slice's west edge at every site (R0 and MX keep x), as
# the interface specification states. A far slice's legs come down to its
# pins on M7 over the near slice, so a pin under a column sends its leg
# round the strap. No pin goes within the keep-out of a column.
set top_strap_first 2.0
set top_strap_step 4.32
set top_strap_width 0.544
set top_strap_keepout 0.3
set pin_groups {
  records   {rec_valid rec_data* rec_credit}
  requests  {req_valid req_write req_line* req_index* req_beat req_data* req_credit}
  control   {clk rst flush_start flush_done event_miss event_writeback scan_en scan_in* scan_out*}
  hints     {hint_valid hint_data* hint_credit}
  responses {rsp_valid rsp_index* rsp_beat rsp_data*}
}

# routing
set signal_layers M2-M6
set clock_layers M4-M6
set top_routing_layer M6

# power grid
set rail_width 0.018
set strap_m5_width 0.312
set strap_m5_pitch 4.32
set strap_m6_width 0.288
set strap_m6_pitch 4.32
set supply_pin_layer M6

# scan
set scan_enable_port scan_en
set scan_twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}
set tie_low_master TIELOx1_ASAP7_75t_R
set scan_chains 4
set scan_band 4.32

# placement
set place_density 0.62
set port_buffer BUFx4_ASAP7_75t_R

# clock tree
set clock_port clk
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_root_buffer BUFx12_ASAP7_75t_SL
set clock_wire_layer M5
set clock_max_skew 30
set macro_clock_pins {rclk wclk}
set clock_macro_buffer BUFx12_ASAP7_75t_SL
set hold_margin 10
set setup_margin 5

# routing
set layer_adjustment 0.25
set fill_masters {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${cell}_ASAP7_75t_$vt
  }
}
set route_hook [expr {[info exists ::env(SLICE_ROUTE_HOOK)] ? $::env(SLICE_ROUTE_HOOK) : ""}]
set eco_hook [expr {[info exists ::env(SLICE_ECO_HOOK)] ? $::env(SLICE_ECO_HOOK) : ""}]

# Cell libraries by group, with the release of each that the kit pairs
set library_releases {INVBUF 220122 AO 211120 OA 211120 SIMPLE 211120 SEQ 220123}

# Return the cell and macro views of one corner.
proc corner_libraries {corner} {
  global platform thresholds macro_masters library_releases
  set libraries {}
  foreach vt $thresholds {
    dict for {group release} $library_releases {
      set suffix [expr {$group eq "SEQ" ? "lib" : "lib.gz"}]
      lappend libraries $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$release.$suffix
    }
  }
  foreach master $macro_masters {
    lappend libraries $platform/lib/NLDM/$master.lib
  }
  return $libraries
}

# Read the views of one corner, the same in every stage.
proc read_libraries {corner} {
  foreach library [corner_libraries $corner] {
    read_liberty $library
  }
}

# Read both corners and both modes, and time every mode at every corner,
# so that the repairs see functional setup and the hold of both modes.
proc read_scenes {} {
  global design
  foreach library [lsort -unique [concat [corner_libraries SS] [corner_libraries FF]]] {
    read_liberty $library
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

# Read both modes' constraints again once the tree is built, so that the
# port budgets count from its mean arrival.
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
