include = ["signoff/ccu_slice.limits.toml", "signoff/ccu_slice.common.toml"]
design = "designs/ccu_slice.json"

[files]
synth = "build/ccu_slice/1_synth.v"
def = "build/ccu_slice/final/ccu_slice.def"
gds = "build/ccu_slice/final/ccu_slice.gds"
