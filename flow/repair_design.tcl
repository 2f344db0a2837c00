# Electrical repair

source $::env(FLOW_DIR)/common.tcl
load_stage 3_3_global_place

# Buffer the ports, then mend slew, capacitance and fan-out on placed wires
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement
buffer_ports
repair_design

save_stage 3_4_repair_design
