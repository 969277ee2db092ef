# Synthesis of one level

# take the level, output folder, PENDING_LINES or "default", and sources
lassign $argv level folder pending_lines
set sources [lrange $argv 3 end]
set platform $::env(PLATFORM_DIR)
file mkdir $folder

set_thread_count 4

# read the slow corner of three thresholds, macros last
set corner SS
foreach vt {R L SL} {
  foreach group {INVBUF AO OA SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib.gz]
  }
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_*.lib]
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

# The hardened slice is a black box at the top, timed by its view once the
# slice flow has written one.
set slice_view build/attribution_slice/views/attribution_slice_${corner}.lib
if {$level eq "restharrow_hat" && [file exists $slice_view]} {
  read_liberty $slice_view
}

# read the layers and cells for the wire estimate
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef

# Bar every flop without a scan twin, so that the scan swap maps DFFHQN to
# SDFH one to one, and every latch. Clock gates come from the RTL only.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DFFASRHQN* SDF* DHL* DLL* ICG*}

# The sign-off RTL check pairs registers by name, so registers stay as written.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# read the sources
if {$level eq "restharrow_hat"} {
  read_rtl -blackbox attribution_slice
} else {
  set_reset_inputs rst
}
if {$pending_lines ne "default"} {
  read_rtl -parameter PENDING_LINES=$pending_lines
}
read_rtl -top $level {*}$sources

read_sdc -read_dir /opt/signoff constraints/$level/func.sdc

synthesize -stages $folder/stages

# write the netlist and reports
report_results
report_results > $folder/results.txt
report_cell_usage > $folder/cells.txt
report_estimate > $folder/estimate.txt
write_netlist $folder/$level.v
