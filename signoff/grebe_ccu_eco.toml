# Release 1.2 of the top: a copy of release 1.1's routed top, with the views
# and layout of the changed scheduler (make eco_top)
include = ["signoff/grebe_ccu.limits.toml", "signoff/grebe_ccu.common.toml"]
design = "build/eco/src/designs/grebe_ccu.json"

[files]
synth = "build/grebe_ccu/1_synth.v"
def = "build/eco/grebe_ccu/grebe_ccu.def"
gds = "build/eco/grebe_ccu/grebe_ccu.gds"

# The top's own netlist and clock tree are release 1.1's
# Its layout file is a byte copy of release 1.1's (make eco_top compares the
# two), and sign-off refuses a start that equals the final layout, so the
# table starts from release 1.1's final netlist and keeps what a netlist
# holds. Placement, pins and wiring rest on the copy.
[frozen]
start = "build/grebe_ccu/final/grebe_ccu.v"
keep = ["ports", "netlist", "clock_tree"]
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
