# Power grid

source $::env(FLOW_DIR)/common.tcl
load_stage 2_2_tapcell

# Join every supply pin to its net
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Build the level's grid
source $flow_dir/grid_$power_grid.tcl
pdngen

check_supplies
save_stage 2_3_pdn
