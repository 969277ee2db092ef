# Extraction of the ECO's design in the open layout tool
#
# The ECO balances the slices' clocks on this extraction: the open
# extractor is the one that the sign-off runs use, and the router's own
# read the far slices' clocks up to 20 ps earlier (see the ECO). The design
# comes as a DEF, with the cut layers' resistances that the ECO's session
# holds, since the LEFs give none.

foreach lef $::env(OPEN_EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(OPEN_EXTRACT_DEF)
set tech [ord::get_db_tech]
dict for {layer ohms} $::env(OPEN_EXTRACT_CUTS) {
  [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OPEN_EXTRACT_SPEF)
puts "open-extract: [llength [[ord::get_db_block] getNets]] nets into $::env(OPEN_EXTRACT_SPEF)"
