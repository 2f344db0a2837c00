# Release 1.2 of the top: release 1.1's routed top, unchanged, with the views
# and layout of the changed scheduler (make eco_top)
include = ["signoff/grebe_ccu.limits.toml", "signoff/grebe_ccu.common.toml"]
design = "build/eco/src/designs/grebe_ccu.json"

[files]
synth = "build/grebe_ccu/1_synth.v"
def = "build/grebe_ccu/final/grebe_ccu.def"
gds = "build/eco/grebe_ccu/grebe_ccu.gds"

# The top's own netlist, placement and wiring are release 1.1's
[frozen]
start = "build/grebe_ccu/final/grebe_ccu.def"
keep = ["ports", "netlist", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "release 1.2 changes only the scheduler, whose views and layout the top reads"

# Each partition's run of release 1.2 is the one that the top relies on
[[macro]]
name = "ccu_slice"
lef = "build/ccu_slice/final/ccu_slice.lef"
gds = "build/ccu_slice/final/ccu_slice.gds"
lib = { slow = "build/ccu_slice/final/ccu_slice_slow.lib", typical = "build/ccu_slice/final/ccu_slice_typical.lib", fast = "build/ccu_slice/final/ccu_slice_fast.lib" }
report = "build/signoff/ccu_slice_eco/report.json"

[[macro]]
name = "ccu_sched"
lef = "build/eco/ccu_sched/final/ccu_sched.lef"
gds = "build/eco/ccu_sched/final/ccu_sched.gds"
lib = { slow = "build/eco/ccu_sched/final/ccu_sched_slow.lib", typical = "build/eco/ccu_sched/final/ccu_sched_typical.lib", fast = "build/eco/ccu_sched/final/ccu_sched_fast.lib" }
report = "build/signoff/ccu_sched_eco/report.json"
