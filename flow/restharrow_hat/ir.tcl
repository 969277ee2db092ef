# Top level static drop estimate on VDD, to judge the grid at its stage
#
# The eight slices draw most of the top's current, and the analysis puts a
# slice's power on the grid nodes at its centre. This estimate gives each
# slice the power of the closure's sign-off run and takes every M9 strap as
# a source along its length, as sign-off does; the spine's cells, which
# draw little, count only where the database has them and a power figure.
# It is an estimate for the flow, not a check: sign-off's ir drop stays the
# judge.
#
# IR_DATABASE  database to read (default: the grid stage's)
# IR_REPORT    report to write

source [file dirname [info script]]/settings.tcl

set database [expr {[info exists ::env(IR_DATABASE)] ? $::env(IR_DATABASE) : "$build_dir/pdn.odb"}]
set report_file [expr {[info exists ::env(IR_REPORT)] ? $::env(IR_REPORT) : "$build_dir/reports/ir_estimate.rpt"}]
file mkdir [file dirname $report_file]

read_libraries
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The platform gives M8 and M9 no resistance.
source $platform_dir/setRC.tcl
foreach {layer ohms} $ir_layer_resistance { set_layer_rc -layer $layer -resistance $ohms }

# sources: points along each M9 strap of VDD, at the strap's width
set sources [file rootname $report_file].vsrc
set out [open $sources w]
set points 0
foreach swire [[$block findNet $supply_net] getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} { continue }
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set size [expr {int(floor([$box getDX] / double($dbu)))}]
    for {set y [expr {[$box yMin] / double($dbu) + $ir_source_step / 2}]} {$y < [$box yMax] / double($dbu)} {set y [expr {$y + $ir_source_step}]} {
      puts $out [format "%.3f, %.3f, %d, %.3f" $x $y [expr {max($size, 1)}] $supply_voltage]
      incr points
    }
  }
}
close $out
if {$points == 0} {
  puts "ir: no M9 strap of $supply_net to feed the grid"
  exit 1
}

set_pdnsim_net_voltage -net $supply_net -voltage $supply_voltage
set slices 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master} {
    set_pdnsim_inst_power -inst [$inst getName] -power $slice_power
    incr slices
  }
}
if {$slices != 8} {
  puts "ir: found $slices slices, expected 8"
  exit 1
}

analyze_power_grid -net $supply_net -vsrc $sources -voltage_file [file rootname $report_file].csv

# worst voltage at any instance pin of the net
set fh [open [file rootname $report_file].csv]
gets $fh
set worst ""
while {[gets $fh line] >= 0} {
  set fields [split $line ,]
  set volts [lindex $fields end]
  if {![string is double -strict $volts]} {
    puts "ir: unread line in the voltage file: $line"
    exit 1
  }
  if {$worst eq "" || $volts < [lindex $worst end]} { set worst $fields }
}
close $fh
if {$worst eq ""} {
  puts "ir: the voltage file is empty"
  exit 1
}
set drop [expr {($supply_voltage - [lindex $worst end]) / $supply_voltage * 100}]
set summary [format "ir: worst %s drop %.3f%% (%.1f mV) at %s (%s, %s), %d slices at %.1f mW, %d source points" \
  $supply_net $drop [expr {($supply_voltage - [lindex $worst end]) * 1000}] [lindex $worst 0] [lindex $worst 3] [lindex $worst 4] \
  $slices [expr {$slice_power * 1000}] $points]
set out [open $report_file w]
puts $out $summary
close $out
puts $summary
