# Detailed placement and placed timing

source $::env(FLOW_DIR)/common.tcl
load_stage 3_4_repair_design

# Legalize
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
detailed_placement
optimize_mirroring

# Check the placement, the grid and the constraints
check_placement -verbose
check_macros
check_supplies
check_constraints

# Report placed timing at the slow corner on estimated wires, with the derates of the SDC
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $reports/place_wns.rpt
report_tns -digits 1 > $reports/place_tns.rpt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/place_setup.rpt
report_checks -path_delay max -format end -group_path_count 200 -digits 1 > $reports/place_setup_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_limits.rpt
report_design_area > $reports/place_area.rpt

save_stage 3_5_detail_place
