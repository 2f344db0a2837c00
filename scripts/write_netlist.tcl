# Netlist of a layout stage

source $::env(SETTINGS)
read_db $::env(NETLIST_DB)

# Write the logic cells only
write_verilog -remove_cells $physical_cells $::env(NETLIST_OUT)
puts "write_netlist: $::env(NETLIST_OUT) from $::env(NETLIST_DB)"
