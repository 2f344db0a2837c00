# Global placement

source $::env(FLOW_DIR)/common.tcl
load_stage 3_2_scan_stitch

# Place again with the chains in, driven by timing and routability
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
global_placement -timing_driven -routability_driven -density $place_density

# Check the SRAMs, the supply pins and the constraints
check_macros
check_supplies unplaced
check_constraints
save_stage 3_3_global_place
