# Timing repair on the global routes

source $::env(FLOW_DIR)/common.tcl
load_tree_stage 5_1_route_global
source $::env(FLOW_DIR)/port_aims.tcl
aim_port_budgets
set_global_routing_layer_adjustment [join $signal_layers -] $routing_adjustment
estimate_parasitics -global_routing

# Repair on the routed wires, then route again what moved
global_route -start_incremental
repair_design
hold_port_buffers
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin
release_port_buffers
detailed_placement
check_placement -verbose
global_route -end_incremental

# Route every net again from the start
# The repair adds and moves thousands of cells. Routing them incrementally
# reworks only the nets around the overflow, in a few passes, and left up to
# 132 tracks over the adjusted capacity. A full route gets every round
# against congestion: given the count, the router no longer stops early once
# two rounds gain little, which had left single tracks over.
global_route -congestion_iterations 50 -congestion_report_file $reports/5_2_congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage 5_2_route_repair
save_stage 5_2_route_repair
