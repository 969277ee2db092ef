# Extraction of a final layout in the open layout tool

# read the layout
foreach lef $::env(CORRELATION_LEFS) {
  read_lef $lef
}
read_def $::env(CORRELATION_DEF)

# Extract with the platform's rules, in the open extractor that the
# sign-off command runs, so that the flow can be compared with it.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(CORRELATION_SPEF)
puts "correlation: extracted [llength [[ord::get_db_block] getNets]] nets into $::env(CORRELATION_SPEF)"
