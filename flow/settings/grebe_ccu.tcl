# Top settings

# Outline
# The partitions stand in one row, west to east, with plain channels between
# them. The top's own logic takes the west column, sized at its utilization,
# and the spine below the row carries the buses, repeaters and clock trunk.
set outline top
set partition_row {u_slice0 u_slice1 u_slice2 u_slice3 u_sched}
set utilization 0.50
set core_margin 1.08
set channel 6.048
set spine_height 15.12
set north_height 4.32
set east_width 6.048
set place_density 0.60

# Keep-outs round each partition
set macro_halo 1.08
set macro_channel 0.0

# Routing layers
# The clock tree stays on M4 and M5, the layers of the partitions' pins. Its
# wires to the partitions' clock pins carry double spacing, and on M6 they
# took the tracks that the buses held on M6 need in the gcell row across the
# partitions' south edges, where each partition's clock, reset, slice_id and
# scan pins stand within 1.8 um: the last global route ended up to 3 tracks
# over on those M6 edges, at every placement draw that overflowed there.
set signal_layers {M2 M7}
set clock_layers {M4 M5}
set pin_layers {M4 M5}

# Pins by edge
# Grants and credit returns leave the east edge in the packer's order, north
# to south, each bus from bit 0.
set pin_sides {
  west  {mark_* ack_*}
  north {ring_in_* ring_out_* ring_clk ring_rst_n}
  south {core_clk core_rst_n scan_en test_mode scan_in* scan_out*}
}
set pin_order {
  east {grant_valid grant_vc* grant_dest* credit_return*} *
}
set pin_spans {}

# Power grid
set power_grid top

# Scan chains by clock; each runs through the partitions, west to east as the RTL
# connects them, and then through the top's own flops
set scan_chains {
  core_clk {0 1 2 3}
  ring_clk {4}
}
set scan_partitions $partition_row

# Clock tree
# The partitions' clock pins stay on the tree, which balances the top's own
# registers against each pin's arrival plus the partition's insertion delay
# from its timing view. The top has no SRAMs and no padding of its own.
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_root_buffer BUFx12_ASAP7_75t_R
set clock_max_skew 20
set sram_masters {}
set clock_insertion_targets {}
set clock_insertion_tolerance 6
set clock_pad_buffer BUFx2_ASAP7_75t_R

# Spare cells
# Clusters on a checkerboard of 28 um cells over the top's own rows (the west
# column, the spine, the channels and the north strip), so that each point of
# them lies within 30 um (Manhattan) of a cluster. No cluster stands within
# 4.32 um (16 rows) below a partition, where the buses drop to its pins and
# the spine's tracks are most in demand.
source [file join [file dirname [info script]] spares.tcl]
set spare_pitch 28.0
set spare_reach 29.0
set spare_sample_step 2.16
set spare_pin_band 4.32

# Repair margins, in ps
# The top's queues stand in the spine under their slices, and their scan
# links from flop to flop leave the clock tree with little fast hold slack
# (12 to 15 ps on the links read, with the 10 ps of hold uncertainty). A margin
# of 20 ps put a hold buffer on nearly every link: some 2,000 in the spine,
# up to 350 in one patch of 32 x 10 um, where the last global route ended
# over M2 capacity. 10 ps keeps the ECO's 5 ps and the flow's small
# difference from sign-off's extraction in hand.
set setup_margin 10
set hold_margin 10

# Margins of the ECO on the routed database, in ps
# The ECO mends what would fail sign-off, with 5 ps of hold for the small
# difference between the flow's extraction and sign-off's. Padding every
# path up to 20 ps again took 1,572 cells at the top and left
# M1 knots under the new buffers that detailed routing could not untie.
set eco_setup_margin 0
set eco_hold_margin 5

# Global routing capacity kept back on every signal layer
set routing_adjustment 0.25

# Buses between the scheduler and the slices, by the scheduler's pins
# Each bus and the nets behind its repeaters are held on M6 and M7, so only
# the via stacks at the pins and repeaters use the lower layers.
set bus_pins {slice_grant_* slice_due_* time_out* sched_in_* window_in_*}
set bus_layers {M6 M7}

# Leave out the repair's buffering of wires over the partitions
# The repair after global routing otherwise keeps edges under about 72 ps on
# every net into or over a partition, against coupling that no sign-off limit
# judges. It added about 2,400 buffers, most of them on the buses and packed
# into the top rows of the spine under the partitions' pins, and with the
# buses held on M6 their via stacks left 3,206 violations in detailed routing,
# most of them M6 shorts.
set coupling_repair 0

# Keep-outs along each SRAM's pin edge by layer (the top has no SRAMs)
set sram_pin_keepout {V4 {0.04 0.1} M5 {0.06 0.1}}
set sram_keepout_spacing 0.072

# Fill cells of each threshold, and the cells left out of the final netlist
set fill_cells {}
foreach vt {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
set physical_cells [concat TAPCELL_ASAP7_75t_R $fill_cells]
