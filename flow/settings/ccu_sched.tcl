# Scheduler partition settings

source [file join [file dirname [info script]] partitions.tcl]
set utilization 0.50
set place_density 0.70

# SRAM columns
# The four calendar banks stand in two columns of two with their pin edges
# facing each other, so that the insert and drain logic that all four share
# sits between them. The west column is mirrored (MY, pins on the east edge).
# With both columns in R0 that logic sat west of the first column, and the
# second column's buses crossed under the first, which overflowed global
# routing there.
set macro_columns {
  {*u_calendar* 0.25 2 MY}
  {*u_calendar* 0.62 2 R0}
}

# Pins by edge
# The packer interface leaves the east edge in the packer's order, north to
# south, each bus from bit 0.
set pin_sides {
  south {core_clk core_rst_n scan_en test_mode scan_in* scan_out* sched_in_* window_in_* slice_grant_* slice_due_* time_out*}
  west  {ring_in_*}
  north {ring_out_*}
}
set pin_order {
  east {grant_valid grant_vc* grant_dest* credit_return*}
}
set pin_west_top {ring_clk ring_rst_n}

# Scan chains by clock
set scan_chains {
  core_clk {0 1 2 3}
  ring_clk {4}
}
