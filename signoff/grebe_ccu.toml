include = "signoff/grebe_ccu.limits.toml"
design = "designs/grebe_ccu.json"

[files]
synth = "build/grebe_ccu/1_synth.v"
def = "build/grebe_ccu/final/grebe_ccu.def"
gds = "build/grebe_ccu/final/grebe_ccu.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["flow/constraints/grebe_ccu.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/grebe_ccu.sdc"]

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each synchronized by two flops in its own domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers, so the tester drives both resets directly"

# Scan ports and the shift mode (the locked budgets cover the functional mode)
[[timing.port]]
name = "scan_in[4]"
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out[4]"
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.482]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.482]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "ccu_slice"
lef = "build/ccu_slice/ccu_slice.lef"

[[macro]]
name = "ccu_sched"
lef = "build/ccu_sched/ccu_sched.lef"

# Functional ports in the shift mode keep their shares of the period
[[timing.port]]
name = "mark_*"
modes = ["shift"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name = "ack_*"
modes = ["shift"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name = "grant_*"
modes = ["shift"]
output_ns = [0.0, 6.5]

[[timing.port]]
name = "credit_*"
modes = ["shift"]
input_ns = [0.0, 6.5]
