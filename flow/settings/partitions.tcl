# Settings shared by the partitions

# Outline
# The slice and the scheduler share one height so that they stand in one row
# at the top: 423 rows of 0.27 um inside a 1.08 um margin. At the synthesized
# areas with 192 destinations a slice (about 6,800 um2 of core at its target)
# and the scheduler (about 10,800 um2) this height gives a top close to 3:1.
set outline partition
set die_height 116.37
set core_margin 1.08

# Keep-outs round each SRAM
set macro_halo 1.08
set macro_channel 3.0

# Routing layers
set signal_layers {M2 M5}
set clock_layers {M4 M5}
set pin_layers {M4 M5}

# Power grid
set power_grid partition

# Chains hold only the partition's own flops
set scan_partitions {}

# Clock tree
# RVT buffers, the flops' own threshold, so the tree tracks the flops across
# corners. The skew bound keeps the builder from spending skew on timing.
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_root_buffer BUFx12_ASAP7_75t_R
set clock_max_skew 20
