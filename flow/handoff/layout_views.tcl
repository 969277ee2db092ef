# Netlists, constraints and abstract of one level

# keep the thread count of the command line, which the settings raise
set session_threads [ord::thread_count]
source flow/$::env(LEVEL)/settings.tcl
set_thread_count $session_threads

set handoff $::env(HANDOFF_DIR)
set work $handoff/work
puts "handoff: layout views of $design"

# read the routed level with the slow views and parasitics
foreach lib [corner_libraries SS] {
  read_liberty $lib
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# write the netlists, with and without supply pins
write_verilog $handoff/verilog/$design.v
write_verilog -include_pwr_gnd $handoff/verilog/${design}_supplies.v

# Write both modes as the timer reads them on the final layout, so that
# the port budgets stand with their reference pins and need no procedures
# of the sign-off installation.
read_spef $::env(SPEF)
read_modes
foreach mode {func shift} {
  set_mode $mode
  write_sdc -mode $mode -digits 3 $handoff/sdc/${design}_${mode}_resolved.sdc
}
puts "handoff: netlists and constraints of $design written"

if {$::env(LEVEL) eq "attribution_slice"} {
  exit
}

# write the abstract as the tool makes it, for the post-processing
write_abstract_lef -bloat_occupied_layers $work/${design}_raw.lef

# list the outline and the grid straps on M8 for the abstract
set shapes [open $work/${design}_shapes.txt w]
set outline {}
foreach point [[$block getDieAreaPolygon] getPoints] {
  lappend outline {*}[lmap value $point {format %.3f [expr {$value / double($dbu)}]}]
}
puts $shapes "outline $outline"
set straps 0
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} {
        continue
      }
      puts $shapes "M8 [$net getName] [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
        {format %.3f [expr {$value / double($dbu)}]}]"
      incr straps
    }
  }
}
close $shapes
puts "handoff: outline of [expr {[llength $outline] / 2}] corners, $straps straps on M8"
