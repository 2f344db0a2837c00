include = ["signoff/ccu_sched.limits.toml", "signoff/ccu_sched.common.toml"]
design = "designs/ccu_sched.json"

[files]
synth = "build/ccu_sched/1_synth.v"
def = "build/ccu_sched/final/ccu_sched.def"
gds = "build/ccu_sched/final/ccu_sched.gds"

# Release 1.7's scheduler is laid out anew from the RTL with release 1.4's
# pins, so that the top keeps its layout; its ports, pin shapes, pin order and
# outline must be release 1.4's.
[frozen]
start = "build/release_1_4/src/build/ccu_sched/final/ccu_sched.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a new layout of the scheduler under release 1.4's abstract, which the top's layout reads"

# A calendar that places every entry one slot early
[[fault]]
patch = "tests/faults/calendar_one_slot_early.patch"
fails = "bench:run/test=collisions"
