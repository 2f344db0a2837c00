# Electrical repair

source $::env(FLOW_DIR)/common.tcl
load_stage 3_3_global_place
source $::env(FLOW_DIR)/port_aims.tcl
aim_port_budgets

# Buffer the ports, size the buffers that the port aims name, then mend slew, capacitance and fan-out on placed wires
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement
buffer_ports
size_port_buffers
repair_design

save_stage 3_4_repair_design
