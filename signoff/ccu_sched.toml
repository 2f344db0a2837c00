include = ["signoff/ccu_sched.limits.toml", "signoff/ccu_sched.common.toml"]
design = "designs/ccu_sched.json"

[files]
synth = "build/ccu_sched/1_synth.v"
def = "build/ccu_sched/final/ccu_sched.def"
gds = "build/ccu_sched/final/ccu_sched.gds"

# A calendar that places every entry one slot early
[[fault]]
patch = "tests/faults/calendar_one_slot_early.patch"
fails = "bench:run/test=collisions"
