# Slice repair on extracted wires

# Repair setup, hold and limits on extracted parasitics, routing again after
# each round, then mend what markers remain.
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
  -extract_args "-ext_model_file $platform/rcx_patterns.rules"
set markers [finish_route]
puts "route: $markers router markers after repair"
