# Fill cells

source $::env(FLOW_DIR)/common.tcl
load_tree_stage 5_3_route_detail

# Fill every gap in the rows and join the fill to the rails
# Plain fill alone: decap cells placed after routing can break spacing to the
# wires over them.
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

# Count what the router's checker finds on the filled layout
detailed_route -check_only -output_drc $reports/5_4_route_drc.rpt -bottom_routing_layer [lindex $signal_layers 0] \
  -top_routing_layer [lindex $signal_layers end]
save_stage 5_4_route_fill

# Report timing on the extracted wires
extract_corners $results/5_4_route_fill
report_stage 5_4_route_fill
