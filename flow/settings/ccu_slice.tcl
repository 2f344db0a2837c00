# Slice partition settings

source [file join [file dirname [info script]] partitions.tcl]
set utilization 0.53
set place_density 0.70

# SRAM columns
# Each column is stacked from the north edge of the core, every SRAM in R0 so
# that its pins on the west edge face the pipeline that uses it. A column gives
# its instance pattern and its left edge as a share of the core width.
set macro_columns {
  {*u_rate*   0.40}
  {*u_window* 0.78}
}

# Pins by edge
# ring_clk and ring_rst_n enter near the top of the west edge, since the ring
# runs along the north side of the top.
set pin_sides {
  south {core_clk core_rst_n scan_en test_mode scan_in* scan_out* slice_id* mark_in_* ack_in_* grant_in_* due_in_* time_in* sched_out_* window_out_*}
  west  {ring_in_*}
  east  {ring_out_*}
}
set pin_order {}
set pin_west_top {ring_clk ring_rst_n}

# Scan chains by clock
set scan_chains {
  core_clk {0 1 2 3}
  ring_clk {4}
}
