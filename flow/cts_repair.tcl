# Timing repair on the clock tree

source $::env(FLOW_DIR)/common.tcl

# Read the constraints against the built tree
load_tree_stage 4_1_cts
source $::env(FLOW_DIR)/port_aims.tcl
aim_port_budgets
estimate_parasitics -placement

# Buffer the scan enable and mend slew and load on the new cells
repair_design
report_stage 4_2_cts_before

# Repair setup, then hold at both corners
hold_port_buffers
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin
release_port_buffers

# Legalize
detailed_placement
check_placement -verbose
check_supplies

estimate_parasitics -placement
foreach corner $corners {
  report_clock_latency -corner $corner -digits 1 > $reports/4_2_clock_latency_$corner.rpt
}
report_stage 4_2_cts_repair
save_stage 4_2_cts_repair
