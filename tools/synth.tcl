# Synthesis of one level

set top $::env(SYNTH_TOP)
set reports $::env(SYNTH_REPORTS)
set_thread_count $::env(THREADS)

# Read the slow-corner libraries, the SRAM view last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}

# Bar cells without a scan twin and the scan cells themselves
# Every flop must have an SDFH twin for the swap after the floorplan, so the
# DFFHQx4 that would otherwise serve every register and all flops with an
# asynchronous set or reset stay out. Latches and clock gates stay out unless
# the RTL instantiates them.
set_dont_use $::env(SYNTH_DONT_USE)

# Keep every register of the RTL under its own name
# The rtl check of sign-off pairs registers by name, and the scan swap must
# find a flop for each RTL register, so constant and equal registers stay.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL; partitions stay as boxes at the top
set blackboxes {}
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend blackboxes -blackbox $box
}
read_rtl -top $top {*}$blackboxes $::env(SYNTH_RTL)

# Constraints of the functional mode
set mode func
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

synthesize -effort $::env(SYNTH_EFFORT) -stages [file rootname $::env(SYNTH_NETLIST)]_stages

# Write the netlist and the reports
write_netlist $::env(SYNTH_NETLIST)
report_results > $reports/synth_results.rpt
report_cell_usage -flat > $reports/synth_cells.rpt
report_checks -path_count 20 > $reports/synth_paths.rpt
