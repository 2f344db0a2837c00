# Clock arrivals at the registers on port paths of one level

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/../scripts/clock_arrivals.tcl

# Read the final layout with this corner's extracted wires
set ::clock_tree_built 1
load_stage 6_1_finish
set corner $::env(CORNERS)
read_spef $::env(FINAL_DIR)/${level}_$corner.spef
set_propagated_clock [all_clocks]

# Tabulate the registers on port paths
set pins [port_path_clock_pins [data_ports input] [data_ports output] $::env(CLOCK_REPORT_SKIP)]
proc level_group {name} {
  return $::level
}
set table [clock_arrival_table $pins level_group]

# Write the report
set report [open $::env(CLOCK_REPORT) w]
puts $report "Clock arrivals at the registers on port paths of $level, $corner corner, in ps"
puts $report "Final layout with extracted wires, functional constraints, propagated clocks"
puts $report ""
puts $report $table
puts $report ""
puts $report [clock_arrival_extremes $pins 5]
close $report
puts "clock report: [llength $pins] registers on port paths of $level"
puts $table
