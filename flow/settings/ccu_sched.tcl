# Scheduler partition settings

source [file join [file dirname [info script]] partitions.tcl]
set utilization 0.50

# Core width of the outline at RTL freeze, at the utilization target of the
# frozen netlist (die 96.768 x 116.370 um)
set frozen_core_width 94.608

# Placement density
# The logic spreads over the whole field between the SRAM columns. At a
# target of 0.70 it packed into clusters, where global routing ran over by
# single tracks and detailed routing left a spacing violation on M1. At 0.62,
# with the drained-group queues and release 1.4's pins, one M4 edge stayed a
# track over after the last global route.
set place_density 0.60

# SRAM columns
# The four calendar banks stand in two columns of two, flush with the west
# and east edges of the core, with their pin edges facing each other across
# the insert and drain logic that all four share. The west column is mirrored
# (MY, pins on the east edge). With the columns inside the core, the logic
# west of the west column reached the rest only through the 3 um gap between
# its two SRAMs, which overflowed global routing there.
set macro_columns {
  {*u_calendar* west 2 MY}
  {*u_calendar* east 2 R0}
}

# Pins by edge
# The ring ports and the packer interface sit on the side edges below the
# SRAM columns, which cover the edges from 42 um up. The packer interface
# stays in the packer's order, north to south, each bus from bit 0. The pins
# themselves stand where release 1.4's layout put them (ccu_sched_pins.tcl),
# so that the scheduler's abstract, and with it the top's layout, stays as it
# is; these lists still hold them to their edges in the checks.
set pin_sides {
  south {core_clk core_rst_n scan_en test_mode scan_in* scan_out* sched_in_* window_in_* slice_grant_* slice_due_* time_out*}
  north {ring_out_*}
}
set pin_order {
  east {grant_valid grant_vc* grant_dest* credit_return*} {24 41}
}
set pin_spans {
  west {ring_clk ring_rst_n ring_in_*} {24 41}
}

# Scan chains by clock
set scan_chains {
  core_clk {0 1 2 3}
  ring_clk {4}
}
