# Release 1.2 of the scheduler: SLOT_CYCLES takes 2 to 8, made as a
# functional ECO on release 1.1's routed database (make eco)
include = ["signoff/ccu_sched.limits.toml", "signoff/ccu_sched.common.toml"]
design = "build/eco/src/designs/ccu_sched.json"

# The patched copy's synthesis is what the final netlist must equal
[files]
synth = "build/eco/ccu_sched/1_synth.v"
def = "build/eco/ccu_sched/final/ccu_sched.def"
gds = "build/eco/ccu_sched/final/ccu_sched.gds"

# Nothing of the release moves but the gates that the new cones replace
[frozen]
start = "build/ccu_sched/final/ccu_sched.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  "_36751_", "_36754_", "_38667_", "_38668_", "_38669_", "_38670_", "_38674_", "_38675_", "_38676_",
  "_38677_", "_38678_", "_38679_", "_38680_", "_38681_", "_38683_", "_38684_", "_38687_", "_38688_",
  "_38692_", "_41099_", "_41101_", "_41102_", "_41108_", "_41114_", "_41118_", "_41123_", "_41124_",
  "_41126_", "_41130_", "_41131_", "_41132_", "_41134_", "_41135_", "_41136_", "_41137_", "_41138_",
  "_41139_", "_41140_", "_41141_", "_41142_", "_41143_", "_41144_", "_41146_", "_41147_", "_41148_",
  "_41149_", "_41150_", "_41151_", "_41152_", "_41153_", "_41154_", "_41155_", "_41156_",
]
reason = "the gates of the old cones of the changed endpoints drive nothing after the ECO and are removed"

# Size of the change, from the plan that the netlist stage writes before the
# layout (build/eco/ccu_sched/eco_plan.txt): 92 cells in the new cones of 7
# endpoints, and 53 gates of the old cones left without loads
[[goal]]
figure = "cells_added"
max = 92

[[goal]]
figure = "cells_removed"
max = 53

# The plan changes the pins of 266 nets. The detailed router may also lay
# neighbouring wires again to make room, so half as many again are allowed.
[[goal]]
figure = "nets_rerouted"
max = 399

# A calendar that places every entry one slot early, planted in the RTL and
# carried into the patched copy that the testbench reads
[[fault]]
patch = "tests/faults/calendar_one_slot_early.patch"
build = "make eco_src"
fails = "bench:run/test=collisions"
