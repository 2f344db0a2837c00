# Settings of the scheduler

# The SRAM's typical view for power is a build-time copy without internal
# power and leakage, so that the drop analysis counts the requirements' 2 mW a
# macro once (make signoff_inputs; see the review table, R12).
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", typical = "build/macros/fakeregfile_128x64_power.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }

[[mode]]
name = "func"
sdc = ["flow/constraints/ccu_sched.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/ccu_sched.sdc"]

# Port budgets derived from the bus plan (see the plan, Partition port budgets)
[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 0.7275]

[[timing.port]]
name = "sched_in_valid*"
modes = ["func"]
input_ns = [0.0, 0.7275]

[[timing.port]]
name = "sched_in_kind*"
modes = ["func"]
input_ns = [0.0, 0.7275]

[[timing.port]]
name = "sched_in_local*"
modes = ["func"]
input_ns = [0.0, 0.7275]

[[timing.port]]
name = "sched_in_slot*"
modes = ["func"]
input_ns = [0.0, 0.7275]

[[timing.port]]
name = "window_in_*"
modes = ["func"]
input_ns = [0.0, 0.7275]

[[timing.port]]
name = "sched_in_credit*"
modes = ["func"]
output_ns = [0.0, 0.7275]

[[timing.port]]
name = "slice_grant_*"
modes = ["func"]
output_ns = [0.0, 0.7275]

[[timing.port]]
name = "slice_due_*"
modes = ["func"]
output_ns = [0.0, 0.7275]

[[timing.port]]
name = "time_out*"
modes = ["func"]
output_ns = [0.0, 0.7275]

[[timing.port]]
name = "credit_return*"
modes = ["func"]
input_ns = [0.0, 0.955]

[[timing.port]]
name = "grant_*"
modes = ["func"]
output_ns = [0.0, 0.815]

[[timing.port]]
name = "ring_rst_n"
modes = ["func"]
input_ns = [0.0, 5.125]

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 5.125]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 5.125]

[[timing.port]]
name = "scan_in[4]"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out[4]"
modes = ["func"]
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
name = "core_rst_n"
modes = ["shift"]
input_ns = [0.0, 5.125]

[[timing.port]]
name = "sched_in_valid*"
modes = ["shift"]
input_ns = [0.0, 5.125]

[[timing.port]]
name = "sched_in_kind*"
modes = ["shift"]
input_ns = [0.0, 5.125]

[[timing.port]]
name = "sched_in_local*"
modes = ["shift"]
input_ns = [0.0, 5.125]

[[timing.port]]
name = "sched_in_slot*"
modes = ["shift"]
input_ns = [0.0, 5.125]

[[timing.port]]
name = "window_in_*"
modes = ["shift"]
input_ns = [0.0, 5.125]

[[timing.port]]
name = "sched_in_credit*"
modes = ["shift"]
output_ns = [0.0, 5.125]

[[timing.port]]
name = "slice_grant_*"
modes = ["shift"]
output_ns = [0.0, 5.125]

[[timing.port]]
name = "slice_due_*"
modes = ["shift"]
output_ns = [0.0, 5.125]

[[timing.port]]
name = "time_out*"
modes = ["shift"]
output_ns = [0.0, 5.125]

[[timing.port]]
name = "credit_return*"
modes = ["shift"]
input_ns = [0.0, 5.125]

[[timing.port]]
name = "grant_*"
modes = ["shift"]
output_ns = [0.0, 5.125]

[[timing.port]]
name = "ring_rst_n"
modes = ["shift"]
input_ns = [0.0, 5.125]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 5.125]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 5.125]

[[timing.port]]
name = "scan_in[4]"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out[4]"
modes = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Scan is stitched in layout; equivalence compares the functional mode
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement, and the functional mode holds scan_en and test_mode low"

# Register ring node
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.acknowledge_toggle", "u_ring_node.request_toggle", "u_ring_node.ring_down"]
reason = "the ring node's request and acknowledge toggles and its ring reset flag, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.hold_write", "u_ring_node.hold_data", "u_ring_node.hold_addr", "u_ring_node.response_error", "u_ring_node.response_data"]
reason = "held request and response values, captured only after the synchronized toggle shows that they are stable"

[power]
workload = "test=workload +ring_ns=10"
