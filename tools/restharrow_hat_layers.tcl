# Layers of the long top nets

# South head nets run up the channels on M5 and M7, since no cell can stand
# there to buffer them.
set south_nets {}
foreach heads $south_heads {
  foreach head $heads {
    foreach port [get_ports ${head}_*] {
      lappend south_nets {*}[get_nets -of_objects $port]
    }
  }
}
set_net_routing -layers M5-M7 $south_nets
puts "layers: [llength $south_nets] south head nets on M5-M7"
