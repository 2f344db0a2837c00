include = ["signoff/grebe_ccu.limits.toml", "signoff/grebe_ccu.common.toml"]
design = "designs/grebe_ccu.json"

[files]
synth = "build/grebe_ccu/1_synth.v"
def = "build/grebe_ccu/final/grebe_ccu.def"
gds = "build/grebe_ccu/final/grebe_ccu.gds"

[[macro]]
name = "ccu_slice"
lef = "build/ccu_slice/final/ccu_slice.lef"
gds = "build/ccu_slice/final/ccu_slice.gds"
lib = { slow = "build/ccu_slice/final/ccu_slice_slow.lib", typical = "build/ccu_slice/final/ccu_slice_typical.lib", fast = "build/ccu_slice/final/ccu_slice_fast.lib" }

[[macro]]
name = "ccu_sched"
lef = "build/ccu_sched/final/ccu_sched.lef"
gds = "build/ccu_sched/final/ccu_sched.gds"
lib = { slow = "build/ccu_sched/final/ccu_sched_slow.lib", typical = "build/ccu_sched/final/ccu_sched_typical.lib", fast = "build/ccu_sched/final/ccu_sched_fast.lib" }

# Release 1.7's top is release 1.3's routed top, as release 1.4 kept it,
# with release 1.4's slice and the new scheduler, whose abstract is release
# 1.4's. Its layout file is a byte copy of release 1.4's (make handoff
# compares the two), and sign-off refuses a start that equals the final
# layout, so the table starts from release 1.3's final netlist and keeps what
# a netlist holds. Placement, pins and wiring rest on the copy.
[frozen]
start = "build/release_1_4/src/build/release_1_3/src/build/grebe_ccu/final/grebe_ccu.v"
keep = ["ports", "netlist", "clock_tree"]
reason = "releases 1.4 to 1.7 change only the partitions, whose views and layouts the top reads"

# An ingress west register whose valid keeps its value through a core reset
[[fault]]
patch = "tests/faults/west_valid_unreset.patch"
fails = "bench:run/test=ring_reset,reset_entry"
