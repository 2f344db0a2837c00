# Final database, netlist and parasitics

source $::env(FLOW_DIR)/common.tcl
load_tree_stage 5_5_eco

# Write the final database before extraction, which drops the router's patches
set final $::env(FINAL_DIR)
file mkdir $final
save_stage 6_1_finish
write_db $final/$level.odb
write_def $final/$level.def
write_verilog -remove_cells $physical_cells $final/$level.v

# Extract the routed wires and time each corner on its own parasitics
extract_corners $final/$level
foreach corner $corners {
  report_clock_latency -corner $corner -digits 1 > $reports/6_1_clock_latency_$corner.rpt
  report_clock_skew -corner $corner -digits 1 > $reports/6_1_clock_skew_$corner.rpt
}

# Print the mean clock arrival at the registers, which the top balances to
foreach clock [lmap clock [all_clocks] { get_name $clock }] {
  foreach corner $corners {
    puts [format "finish: %s mean arrival %.1f ps (%s)" $clock [mean_clock_arrival $clock $corner] $corner]
  }
}
report_stage 6_1_finish
