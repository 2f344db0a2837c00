# grebe-ccu top level: the specification's limits
kind = "block"
kit = "asap7"

# Planned size of the top's own logic is 11,000 cells; the ceiling is twice that.
cells = 22000

[limits]
# Static drop of 3% a rail is shared: 2% in the top, 1% in each partition.
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

# No SRAM is placed at the top: each partition counts its own SRAMs at
# 2 mW each in its own run, and the top takes each partition's run power.

# Clocks by mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.205
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Receive-layer streams, west edge
[[timing.port]]
name = "mark_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "ack_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# Register ring, north edge
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 4.0]

# Packer interface, east edge
[[timing.port]]
name = "grant_*"
modes = ["func"]
output_ns = [0.0, 0.785]

[[timing.port]]
name = "credit_*"
modes = ["func"]
input_ns = [0.0, 0.785]

# Throughput under the sustained workload, transfers per 1,000 cycles
[[goal]]
figure = "bench_grant_permille"
min = 1000

[[goal]]
figure = "bench_mark_permille"
min = 1000

[[goal]]
figure = "bench_ack_permille"
min = 1000

# Latency bounds without contention, in core cycles
[[goal]]
figure = "bench_mark_latency_cycles"
max = 15

[[goal]]
figure = "bench_grant_latency_cycles"
max = 9

# Outline of the top at RTL freeze: the row of partitions with their
# channels, the west column and the spine (414.288 x 139.050 um, about 3:1)
[[goal]]
figure = "die_area_um2"
max = 57610
