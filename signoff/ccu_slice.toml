include = ["signoff/ccu_slice.limits.toml", "signoff/ccu_slice.common.toml"]
design = "designs/ccu_slice.json"

[files]
synth = "build/ccu_slice/1_synth.v"
def = "build/ccu_slice/final/ccu_slice.def"
gds = "build/ccu_slice/final/ccu_slice.gds"

# Release 1.7's slice is release 1.4's: release 1.3's slice with STATUS bit
# 1, made in metal alone on its spare cells. Every cell and place of release
# 1.3 stays, fill too, and the change routes on M2 to M4, so M5 and every
# layer above it, with the vias to M5, keep release 1.3's shapes. Release 1.4
# builds release 1.3 inside its own tree.
[frozen]
start = "build/release_1_4/src/build/release_1_3/src/build/ccu_slice/final/ccu_slice.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "a metal-only change of release 1.3's slice on its spare cells, routed below M5"

# Figures that the change must not move: no cell added, removed, resized or
# moved, and the placed cells and their area as in release 1.3 (R018)
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "placed_cells"
min = 19405
max = 19405

[[goal]]
figure = "cell_area_um2"
min = 2878.2
max = 2878.3

# The plan touches 23 nets (build/ccu_slice/reports/5_5_eco_nets.txt); the
# router may lay a few neighbouring wires again to make room.
[[goal]]
figure = "nets_rerouted"
max = 30

# A slice STATUS bit 1 that no dropped record sets
[[fault]]
patch = "tests/faults/status_drop_never_set.patch"
fails = "bench:run/test=ring,status"

# A slice STATUS bit 1 that a record of an enabled destination sets
[[fault]]
patch = "tests/faults/status_drop_enabled_record.patch"
fails = "bench:run/test=ring,status"
