# Read-back of one level's netlist and parasitics

# keep the thread count of the command line, which the settings raise
set session_threads [ord::thread_count]
source flow/$::env(LEVEL)/settings.tcl
set_thread_count $session_threads
source flow/handoff/port_slack.tcl

set corner $::env(CORNER)
set netlist $::env(NETLIST)
set handoff $::env(HANDOFF_DIR)
set lef_dir $::env(PLATFORM_DIR)/lef
set failures 0

proc verdict {name ok detail} {
  global failures
  if {$ok} {
    puts "read-back: PASS $name $detail"
  } else {
    puts "read-back: FAIL $name $detail"
    incr failures
  }
}

# load the views of the corner
foreach lib [corner_libraries $corner] {
  read_liberty $lib
}
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {$design eq "attribution_slice"} {
  foreach master $macro_masters {
    read_lef $lef_dir/$master.lef
  }
} else {
  read_lef $handoff/lef/attribution_slice.lef
}
puts "read-back: $design at $corner, [llength [get_libs *]] libraries"

# link the netlist
read_verilog $netlist
link_design $design
set cells [get_cells *]
set timed_masters {}
foreach cell [get_lib_cells */*] {
  dict set timed_masters [get_name $cell] 1
}
set untimed {}
foreach cell $cells {
  set master [get_property $cell ref_name]
  if {![dict exists $timed_masters $master] && ![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    dict incr untimed $master
  }
}
verdict link [expr {[llength $cells] > 0 && [dict size $untimed] == 0}] \
  "[file tail $netlist]: [llength $cells] instances, [llength [get_ports *]] ports, [expr {[dict size $untimed] ? "masters without timing: [dict keys $untimed]" : "every master timed"}]"
if {[info exists ::env(LINK_ONLY)]} {
  puts "read-back: $failures failed"
  exit [expr {$failures > 0}]
}

# Read the parasitics. A driver without them passes only when it has no
# load, as the unused carry outputs of adders and the unused bits of the
# tag memory have.
set spef $handoff/spef/${design}_$corner.spef
read_spef $spef
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  verdict parasitics 0 "no count of unannotated drivers in the report"
} else {
  set loaded {}
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      lappend loaded $name
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      lappend loaded $name
    }
  }
  verdict parasitics [expr {$partial == 0 && [llength $loaded] == 0}] \
    "[file tail $spef]: $unannotated drivers without parasitics, [expr {$unannotated - [llength $loaded]}] of them without load, $partial partly annotated"
  foreach name [lrange $loaded 0 9] {
    puts "read-back: driver $name has loads but no parasitics"
  }
}

# Time the top's ports on their own, for the comparison with its model.
# The constraints are read without the tree flag, so that the port delays
# count from the clock edge at the pins, as the model's arcs do.
if {$design eq "restharrow_hat"} {
  read_sdc $handoff/sdc/${design}_func.sdc
  set_propagated_clock [all_clocks]
  read_spef $spef
  write_port_slack $handoff/check/${design}_netlist_$corner.ports netlist $corner func
}

# read each handed-over constraints file into a mode of its own
if {[info exists ::env(READ_SDC)]} {
  foreach sdc $::env(READ_SDC) {
    set mode [file rootname [file tail $sdc]]
    set failed [catch {read_sdc -mode $mode $sdc} error]
    verdict constraints [expr {!$failed}] "[file tail $sdc]: [expr {$failed ? $error : "read"}]"
  }
}

puts "read-back: $failures failed"
exit [expr {$failures > 0}]
