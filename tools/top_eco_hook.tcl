# Top timing ECO on exact extraction

# Repair hold and setup with every net extracted exactly, route the changed
# nets and mend what markers remain.
repair_routed_timing -setup_margin $route_setup_margin -hold_margin $hold_margin \
  -extract_args "-ext_model_file $platform_dir/rcx_patterns.rules -exact"
set markers [finish_route]
puts "eco: $markers router markers after repair"
