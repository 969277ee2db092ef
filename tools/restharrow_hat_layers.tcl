# Layers of the long top nets

# Keep both legs of every south head net on their layers, from the pin to
# the repeater at the channel crossing and from there to the spine, since
# the channels hold no other cell to buffer them.
set_net_routing -layers $south_leg_layers $south_nets
puts "layers: [llength $south_nets] south head nets on $south_leg_layers"

# Keep the legs from the far slices to their repeaters on their layers. The
# slices leave only M7 free over the near slice, and the global route
# otherwise took some of these legs round the slice on M2 and M3, three
# times as long.
set_net_routing -layers $far_leg_layers $far_legs
puts "layers: [llength $far_legs] far slice legs on $far_leg_layers"
