# Release 1.2 of the slice: release 1.1's layout, tested by the top's
# testbench with the changed scheduler (patched copy, make eco_src)
include = ["signoff/ccu_slice.limits.toml", "signoff/ccu_slice.common.toml"]
design = "build/eco/src/designs/ccu_slice.json"

[files]
synth = "build/ccu_slice/1_synth.v"
def = "build/ccu_slice/final/ccu_slice.def"
gds = "build/ccu_slice/final/ccu_slice.gds"
