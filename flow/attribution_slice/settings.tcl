# Attribution slice settings

# design
set design attribution_slice
set build build/attribution_slice
set platform $::env(PLATFORM_DIR)
set threads 4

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
set strap_m5_width 0.12
set strap_m5_pitch 8.64
set strap_m6_width 0.288
set strap_m6_pitch 8.64
set supply_pin_layer M6

# scan
set scan_enable_port scan_en
set scan_twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}
set tie_low_master TIELOx1_ASAP7_75t_R

# placement
set place_density 0.62
set port_buffer BUFx4_ASAP7_75t_R

# Read the cell and macro views of one corner, the same in every stage.
proc read_libraries {corner} {
  global platform thresholds macro_masters
  foreach vt $thresholds {
    foreach group {INVBUF AO OA SIMPLE} {
      read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib.gz]
    }
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_*.lib]
  }
  foreach master $macro_masters {
    read_liberty $platform/lib/NLDM/$master.lib
  }
}
