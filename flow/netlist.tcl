# Netlist of a placed database
read_db $::env(DATABASE)

# write the cells with logic, without taps and fill
write_verilog -remove_cells [list TAPCELL_ASAP7_75t_R TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_SL] $::env(NETLIST)
puts "netlist: $::env(NETLIST)"
