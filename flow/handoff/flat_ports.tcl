# Flat port slack of the assembled design, for the comparison with the
# top's model
#
# Links the handed-over netlists of both levels, the top over the slice,
# reads the top's parasitics and each slice instance's with -path, and
# writes the worst setup and hold slack at every data port. The handed-over
# functional constraints are read without the tree flag, so that the port
# delays count from the clock edge at the pins, as the model's arcs do, and
# the paths end at the slices' own registers rather than at their views.
#
# CORNER      SS, TT or FF
# HANDOFF_DIR the hand-off folder
# FLAT_PORTS  the file to write

# keep the thread count of the command line, which the settings raise
set session_threads [ord::thread_count]
source flow/restharrow_hat/settings.tcl
set_thread_count $session_threads
source flow/handoff/port_slack.tcl

set corner $::env(CORNER)
set handoff $::env(HANDOFF_DIR)
set out $::env(FLAT_PORTS)
file mkdir [file dirname $out]

set slice_netlist $handoff/verilog/$slice_master.v
set top_netlist $handoff/verilog/$design.v
set slice_spef $handoff/spef/${slice_master}_$corner.spef
set top_spef $handoff/spef/${design}_$corner.spef
set sdc $handoff/sdc/${design}_func.sdc
foreach file [list $slice_netlist $top_netlist $slice_spef $top_spef $sdc] {
  if {![file readable $file]} {
    puts "flat-ports: missing input $file"
    exit 1
  }
}

# the corner's cells and register files; the slice is linked from its netlist
foreach lib [concat [string map [list _SS_ _${corner}_] $cell_libs] $macro_libs] {
  read_liberty $lib
}
read_verilog $slice_netlist
read_verilog $top_netlist
link_design $design
set slices [get_cells -filter "ref_name == $slice_master" *]
if {[llength $slices] != 8} {
  puts "flat-ports: [llength $slices] instances of $slice_master linked, expected 8"
  exit 1
}

read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $top_spef
foreach slice $slices {
  read_spef -path [get_full_name $slice] $slice_spef
}
puts "flat-ports: $design over [llength $slices] slices at $corner, parasitics of both levels read"
write_port_slack $out flat $corner func
