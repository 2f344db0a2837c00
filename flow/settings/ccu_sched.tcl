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

# Port aims on the buses to and from the slices (flow/port_aims.tcl)
# With the coupling of their neighbours the top's wires on these buses take
# far more than the plan's 250 ps, so the scheduler's own stages on them aim
# further than its budgets. Outputs: 200 ps inside their share, against a
# load of 15 fF, about the top's first wire with its coupling at the factor
# of sign-off, so that repair sizes and places the registers and buffers that
# drive them for it. Inputs: each port buffer a BUFx4, which drives the wire
# to the registers; the valid bits, which gate a lane's logic, 100 ps inside
# their share; and 15 ps of hold counted during repair for the top's own
# wires and repeaters, which take far more than that (make crosstalk, plain
# setting, fast corner), so that fewer hold buffers stand in front of the
# registers. The ECO on the routed database then mends hold against the
# constraints' input delay of 0, which sign-off judges.
set port_aims {
  {time_out* slice_due_* slice_grant_* sched_in_credit*} {margin 200 load 15}
  {sched_in_slot* sched_in_local* sched_in_kind* window_in_local* window_in_open*} {margin 0 hold_credit 15 buffer BUFx4_ASAP7_75t_R}
  {sched_in_valid* window_in_valid*} {margin 100 hold_credit 15 buffer BUFx4_ASAP7_75t_R}
}
