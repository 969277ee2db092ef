# Attribution slice power grid
source flow/attribution_slice/settings.tcl
set_thread_count $threads

read_libraries $corner
read_db $build/floorplan.odb

# connect the supplies of cells, taps and macros
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Run M1 and M2 rails along the rows, M5 straps up and M6 straps across. The
# M6 straps are the slice's supply pins, which the top reaches from M7.
define_pdn_grid -name core -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -pitch $strap_m5_pitch \
  -spacing [expr {$strap_m5_pitch / 2 - $strap_m5_width}] -offset [expr {$strap_m5_pitch / 4}]
add_pdn_stripe -grid core -layer M6 -width $strap_m6_width -pitch $strap_m6_pitch \
  -spacing [expr {$strap_m6_pitch / 2 - $strap_m6_width}] -offset [expr {$strap_m6_pitch / 4}] -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The register files have their supply on M4 stripes across the whole macro:
# join them to the M5 straps that pass over them.
define_pdn_grid -name macros -macro -cells $macro_masters -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Check that every supply pin reaches the grid.
foreach net {VDD VSS} {
  check_power_grid -net $net
}
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
puts "pdn: [llength [[ord::get_db_block] getInsts]] instances, $unconnected supply pins without a net"
if {$unconnected} {
  error "pdn: supply pins without a net"
}

# save the checkpoint
write_db $build/pdn.odb
write_def $build/pdn.def
puts "pdn: done"
