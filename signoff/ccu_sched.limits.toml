# grebe-ccu scheduler partition: the specification's limits
kind = "block"
kit = "asap7"

# Planned size is 20,000 cells; the ceiling is twice that.
cells = 40000

[limits]
# Static drop of 3% a rail is shared: 1% in each partition, 2% in the top.
ir_drop_pct = 1.0

[routing]
top_layer = "M5"

[power]
macro_mw.fakeregfile_128x64 = 2.0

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

# Outline at RTL freeze: 50% utilization of the frozen netlist with its
# SRAMs (96.768 x 116.370 um)
[[goal]]
figure = "die_area_um2"
max = 11262
