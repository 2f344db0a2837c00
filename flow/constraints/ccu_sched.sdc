# Scheduler partition constraints

# Mode
if {![info exists mode]} {
  set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
}
set core_period [dict get {func 1205 shift 10000} $mode]
set ring_period 10000

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Test controls
if {$mode eq "func"} {
  # Tie scan enable low: functional operation never shifts.
  set_case_analysis 0 [get_ports scan_en]
  # Tie test mode low, so every clock gate follows its own enable.
  set_case_analysis 0 [get_ports test_mode]
} else {
  # Hold scan enable high: every flop takes its scan input, so only the chains are timed.
  set_case_analysis 1 [get_ports scan_en]
  # Hold test mode high: every clock gate stays open while the chains shift.
  set_case_analysis 1 [get_ports test_mode]
}

# Drivers and loads
# A partition's timing view is written without the drivers, since the top's
# own cells drive its pins there.
if {![info exists ::partition_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] partition_budgets.tcl]
set core_arrival [at_mean_arrival core_clk]
set ring_arrival [at_mean_arrival ring_clk]

# Slice buses
set slice_inputs [get_ports -filter "direction == input" {core_rst_n sched_in_* window_in_*}]
set slice_outputs [get_ports -filter "direction == output" {sched_in_* slice_grant_* slice_due_* time_out*}]
set_input_delay {*}$core_arrival -max $core_outside $slice_inputs
set_input_delay {*}$core_arrival -min 0 $slice_inputs
set_output_delay {*}$core_arrival -max $core_outside $slice_outputs
set_output_delay {*}$core_arrival -min 0 $slice_outputs

# Packer interface
#
# The block leaves 420 ps of the cycle to grants and credit returns. The top
# takes 30 ps of it for the run from the scheduler's east edge to its own east
# pins, so the scheduler keeps 390 ps on the grant outputs. On credit_return
# the top's layout, kept since release 1.3, has an input buffer and up to
# three hold buffers, up to 136 ps from its east pins to the scheduler's, so
# the scheduler keeps 250 ps there, which leaves the top 170 ps.
set packer_outside [expr {$core_period - 390}]
set credit_outside [expr {$core_period - 250}]
set packer_inputs [get_ports {credit_return[*]}]
set packer_outputs [get_ports {grant_valid grant_vc[*] grant_dest[*]}]
set_input_delay {*}$core_arrival -max $credit_outside $packer_inputs
set_input_delay {*}$core_arrival -min 0 $packer_inputs
set_output_delay {*}$core_arrival -max $packer_outside $packer_outputs
set_output_delay {*}$core_arrival -min 0 $packer_outputs

# Register ring
set ring_inputs [get_ports {ring_rst_n ring_in_*}]
set ring_outputs [get_ports {ring_out_*}]
set_input_delay {*}$ring_arrival -max $ring_outside $ring_inputs
set_input_delay {*}$ring_arrival -min 0 $ring_inputs
set_output_delay {*}$ring_arrival -max $ring_outside $ring_outputs
set_output_delay {*}$ring_arrival -min 0 $ring_outputs

# Scan chains
#
# Chains 0 to 3 shift on core_clk and chain 4 on ring_clk. The tester's share
# is 40% of the period in both directions.
set scan_core_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$core_arrival -max [expr {0.4 * $core_period}] $scan_core_in
set_input_delay {*}$core_arrival -min 0 $scan_core_in
set_output_delay {*}$core_arrival -max [expr {0.4 * $core_period}] $scan_core_out
set_output_delay {*}$core_arrival -min 0 $scan_core_out
set_input_delay {*}$ring_arrival -max [expr {0.4 * $ring_period}] [get_ports {scan_in[4]}]
set_input_delay {*}$ring_arrival -min 0 [get_ports {scan_in[4]}]
set_output_delay {*}$ring_arrival -max [expr {0.4 * $ring_period}] [get_ports {scan_out[4]}]
set_output_delay {*}$ring_arrival -min 0 [get_ports {scan_out[4]}]

# Clock crossings
#
# The ring node carries a held register value across by a toggle handshake, and
# the value stays still until the receiving side has seen the toggle through two
# flops. Bound each crossing to one core period from launch to capture.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Hold is not checked on the crossings: the receiving flop samples the held value only after the toggle is seen.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Bound the returning values (read data, acknowledge toggle) to one core period as well.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Hold is not checked on the returning crossings, for the same reason.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
