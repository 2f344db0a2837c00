# Global placement

source $::env(FLOW_DIR)/common.tcl
load_stage 3_2_scan_stitch
source $::env(FLOW_DIR)/port_aims.tcl
aim_port_budgets

# Place again with the chains in, driven by timing and routability
# Cells in congested areas swell until the routes there use 90% of the
# tracks, not all of them, which leaves room for the buffers and resizing
# that repair adds after the tree and after global routing. Aimed at 100%, the
# scheduler ended its last global route 3 tracks over, all in such spots.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
global_placement -timing_driven -routability_driven -density $place_density -routability_target_rc_metric 0.9 {*}[placement_draw]

# Add the spare cells, which detailed placement legalizes
source $::env(FLOW_DIR)/spares.tcl

# Check the SRAMs, the supply pins and the constraints
check_macros
check_supplies unplaced
check_constraints
save_stage 3_3_global_place
