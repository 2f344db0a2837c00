# Detailed route

source $::env(FLOW_DIR)/common.tcl
load_tree_stage 5_2_route_repair

# Route on the tracks of the level's signal layers, from M2 up
# Cell pins are reached by vias from M2. With M1 open to wires, the router
# laid doglegs with patches across cell pins on M1, which its own rules allow
# and the sign-off deck flags as V0.M1.AUX.3 (three markers over the slice
# and the scheduler, each mended by routing its net again). From M2 up no
# wire is laid on M1.
detailed_route -output_drc $reports/5_3_route_drc.rpt -bottom_routing_layer [lindex $signal_layers 0] \
  -top_routing_layer [lindex $signal_layers end] -verbose 1

# Route once more from the wires laid where violations are left
# A few knots at crowded SRAM pins and cells can outlast the first call's
# rounds, and a second call starts its search afresh around them.
set left [drc_count $reports/5_3_route_drc.rpt]
if {$left} {
  puts "route: $left violations left, routing again"
  detailed_route -output_drc $reports/5_3_route_drc.rpt -bottom_routing_layer [lindex $signal_layers 0] \
    -top_routing_layer [lindex $signal_layers end] -verbose 1
}

# Check the antenna rules and the placement
check_antennas -report_file $reports/5_3_antennas.rpt
check_placement -verbose
save_stage 5_3_route_detail

# Report timing on the extracted wires, once the database is written
extract_corners $results/5_3_route_detail
report_stage 5_3_route_detail
