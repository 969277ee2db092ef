# Extraction of a final layout in the open layout tool

# read the layout
foreach lef $::env(CORRELATION_LEFS) {
  read_lef $lef
}
read_def $::env(CORRELATION_DEF)

# Give the cut layers the resistances of the platform's via table, as the
# sign-off runs do, since the LEFs give none. Without them this extraction
# read the top's worst endpoints up to 8 ps apart from sign-off's
# parasitics (run record release-1.4). The table gives kOhm per cut.
set tech [ord::get_db_tech]
set table [open $::env(PLATFORM_DIR)/setRC.tcl]
set cuts 0
foreach line [split [read $table] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kohm]} {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      puts "correlation: no cut layer $name in the technology"
      exit 1
    }
    $layer setResistance [expr {$kohm * 1000.0}]
    incr cuts
  }
}
close $table
if {!$cuts} {
  puts "correlation: no via resistance in $::env(PLATFORM_DIR)/setRC.tcl"
  exit 1
}

# Extract with the platform's rules, in the open extractor that the
# sign-off command runs, so that the flow can be compared with it.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(CORRELATION_SPEF)
puts "correlation: extracted [llength [[ord::get_db_block] getNets]] nets into $::env(CORRELATION_SPEF), $cuts cut layers with resistance"
