# Slice partition settings

source [file join [file dirname [info script]] partitions.tcl]
set utilization 0.53

# Core width of the outline at RTL freeze, at the utilization target of the
# frozen netlist (die 62.208 x 116.370 um)
set frozen_core_width 60.048
set place_density 0.70

# SRAM columns
# Each column is stacked from the north edge of the core and stands flush
# with a side edge, its pins facing inward: the rate SRAMs on the west edge in
# MY (pins east), the window SRAMs on the east edge in R0 (pins west). The
# rate and window pipelines then share one field between the columns. With
# the rate column inside the core, the logic west of it reached the window
# logic only through the 3 um gap between its two SRAMs, which overflowed
# global routing there.
set macro_columns {
  {*u_rate*   west 2 MY}
  {*u_window* east 2 R0}
}

# Pins by edge
# The ring ports sit on the side edges below the SRAM columns, which cover
# the edges from 42 um up.
set pin_sides {
  south {core_clk core_rst_n scan_en test_mode scan_in* scan_out* slice_id* mark_in_* ack_in_* grant_in_* due_in_* time_in* sched_out_* window_out_*}
}
set pin_order {}
set pin_spans {
  west {ring_clk ring_rst_n ring_in_*} {24 41}
  east {ring_out_*} {24 41}
}

# Scan chains by clock
set scan_chains {
  core_clk {0 1 2 3}
  ring_clk {4}
}
