# Top constraints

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
  # Tie test mode low, so the reset synchronizers and every clock gate work as in use.
  set_case_analysis 0 [get_ports test_mode]
} else {
  # Hold scan enable high: every flop takes its scan input, so only the chains are timed.
  set_case_analysis 1 [get_ports scan_en]
  # Hold test mode high: the reset synchronizers are bypassed and every clock gate stays open.
  set_case_analysis 1 [get_ports test_mode]
}

# Drivers and loads
# The block's timing view is written without the drivers, since the chip's
# own cells drive its pins there.
if {![info exists ::partition_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]
set ring_arrival [at_mean_arrival ring_clk]

# Receive-layer streams, west edge
# The budgets are shares of the core period (470 and 785 ps at 1,205 ps), so
# the shift mode keeps the same shares of its 10 ns period.
set stream_budget [expr {$core_period * 470.0 / 1205.0}]
set packer_budget [expr {$core_period * 785.0 / 1205.0}]
set stream_names {mark_valid ack_valid}
set reserved_names {}
foreach {bus used width} {mark_data 59 64 ack_data 30 64} {
  for {set bit 0} {$bit < $width} {incr bit} {
    if {$bit < $used} {
      lappend stream_names "$bus\[$bit\]"
    } else {
      lappend reserved_names "$bus\[$bit\]"
    }
  }
}
set stream_inputs [get_ports $stream_names]
set stream_outputs [get_ports {mark_ready ack_ready}]
set_input_delay {*}$core_arrival -max $stream_budget $stream_inputs
set_input_delay {*}$core_arrival -min 0 $stream_inputs
set_output_delay {*}$core_arrival -max $stream_budget $stream_outputs
set_output_delay {*}$core_arrival -min 0 $stream_outputs

# Reserved record bits
# The top bits of both records (mark_data[63:59], ack_data[63:30]) are
# ignored and drive nothing. They keep the stream budget, counted from the
# clock edge instead of a register's clock pin, because an input that drives
# nothing is taken as an unconstrained endpoint once its delay has a
# reference pin.
set reserved_inputs [get_ports $reserved_names]
set_input_delay -clock core_clk -max $stream_budget $reserved_inputs
set_input_delay -clock core_clk -min 0 $reserved_inputs

# Packer interface, east edge
set packer_inputs [get_ports {credit_return[*]}]
set packer_outputs [get_ports {grant_valid grant_vc[*] grant_dest[*]}]
set_input_delay {*}$core_arrival -max $packer_budget $packer_inputs
set_input_delay {*}$core_arrival -min 0 $packer_inputs
set_output_delay {*}$core_arrival -max $packer_budget $packer_outputs
set_output_delay {*}$core_arrival -min 0 $packer_outputs

# Register ring, north edge
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_arrival -max 4000 $ring_inputs
set_input_delay {*}$ring_arrival -min 0 $ring_inputs
set_output_delay {*}$ring_arrival -max 4000 $ring_outputs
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

# Resets
#
# Both reset ports are asynchronous and each enters a two-flop synchronizer of
# its own clock, which test mode bypasses. The delays below only place them
# in time; the exceptions after them bound the paths instead.
set_input_delay {*}$core_arrival 0 [get_ports core_rst_n]
set_input_delay {*}$ring_arrival 0 [get_ports ring_rst_n]
# Bound the asynchronous core reset to one core period, which keeps its skew at the synchronizer and bypass small.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
# The synchronizer, not a hold check, guards the asynchronous core reset.
set_false_path -hold -from [get_ports core_rst_n]
# Bound the asynchronous ring reset to one ring period for the same reason.
set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n]
# The synchronizer, not a hold check, guards the asynchronous ring reset.
set_false_path -hold -from [get_ports ring_rst_n]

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
