# Mean register clock arrival behind the slice's clock pin, on the open
# extraction
#
# The top's ECO balances each slice by the mean arrival at its registers
# behind the clock pin, on the open extractor that the sign-off runs use.
# The view's table comes from the router's extraction, which read the
# slice's own tree 1.1 ps slower at SS than sign-off's parasitics did
# (release 1.3's slice: 225.30 against 224.27 ps at no slew), so make
# site-legs found every site 1.1 ps earlier at SS than the ECO had. This
# session extracts the slice in the open extractor, with the cut layers'
# resistances of the platform, and tabulates the mean as make site-legs
# does.
source flow/attribution_slice/settings.tcl
set_thread_count $threads
set corner $::env(CORNER)
read_libraries $corner
read_db $build/final.odb
source $platform/setRC.tcl
file mkdir $build/views

set cuts {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "CUT"} { lappend cuts [$layer getName] [$layer getResistance] }
}
set spef $build/views/${design}_open_$corner.spef
set ::env(OPEN_EXTRACT_LEFS) $::env(OPEN_INSERTION_LEFS)
set ::env(OPEN_EXTRACT_DEF) $build/final.def
set ::env(OPEN_EXTRACT_CUTS) $cuts
set ::env(OPEN_EXTRACT_SPEF) $spef
exec openroad -threads $threads -no_splash -exit flow/restharrow_hat/open_extract.tcl \
  > $build/logs/open_insertion_extract_$corner.log 2>@1
read_spef $spef

# Leave out the driver of the constraints on the clock pin, so that the
# insertion delay counts from the pin, where the top's tree ends.
set ::clock_tree_built 1
set ::sdc_no_drivers 1
read_sdc constraints/$design/func.sdc
set_propagated_clock [all_clocks]
read_spef $spef

set path $build/views/${design}_$corner.open_insertion
set table [open $path.new w]
foreach slew {0 10 20 30 40 50 60 80 100 150 200 300} {
  set_input_transition $slew [get_ports $clock_port]
  set insertion [mean_clock_arrival $clock_port]
  puts $table "insertion\t$slew\t[format %.2f $insertion]"
  puts "open-insertion: slew $slew ps, mean insertion [format %.1f $insertion] ps"
}
close $table
file rename -force $path.new $path
puts "open-insertion: $path"
