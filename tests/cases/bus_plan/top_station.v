// Small top with a station on one slice message bit

module tiny_top (core_clk, core_rst_n, ring_clk, mark_valid, mark_data, ring_in_valid, ring_out_valid, grant_valid,
  scan_in, scan_out);
  input core_clk;
  input core_rst_n;
  input ring_clk;
  input mark_valid;
  input [1:0] mark_data;
  input ring_in_valid;
  output ring_out_valid;
  output grant_valid;
  input [0:0] scan_in;
  output [0:0] scan_out;
  wire reset_q, partition_reset, zero, one, ring_q, ring_a, ring_b, ring_c;
  wire valid_q0, valid_0, data1_q0, data0_q0, valid_q1, valid_1, data1_q1, data0_q1;
  wire credit_0, credit_1, credit_d0, credit_d1, credit_q0, credit_q1;
  wire time1, time0, time0_buffered, scan_a, scan_b;
  wire message_valid_0, message_valid_1, local1_0, local0_0, local1_1, local0_1, station_q, local0_1_late;

  // reset register for every partition
  DFFHQNx1_ASAP7_75t_R reset_register (.CLK(core_clk), .D(core_rst_n), .QN(reset_q));
  INVx2_ASAP7_75t_R reset_invert (.A(reset_q), .Y(partition_reset));

  // ingress send registers
  DFFHQNx1_ASAP7_75t_R valid_register0 (.CLK(core_clk), .D(mark_valid), .QN(valid_q0));
  INVx1_ASAP7_75t_R valid_invert0 (.A(valid_q0), .Y(valid_0));
  DFFHQNx1_ASAP7_75t_R data1_register0 (.CLK(core_clk), .D(mark_data[1]), .QN(data1_q0));
  DFFHQNx1_ASAP7_75t_R data0_register0 (.CLK(core_clk), .D(mark_data[0]), .QN(data0_q0));
  DFFHQNx1_ASAP7_75t_R valid_register1 (.CLK(core_clk), .D(mark_valid), .QN(valid_q1));
  INVx1_ASAP7_75t_R valid_invert1 (.A(valid_q1), .Y(valid_1));
  DFFHQNx1_ASAP7_75t_R data1_register1 (.CLK(core_clk), .D(mark_data[1]), .QN(data1_q1));
  DFFHQNx1_ASAP7_75t_R data0_register1 (.CLK(core_clk), .D(mark_data[0]), .QN(data0_q1));

  // ingress credit registers
  AND2x2_ASAP7_75t_R credit_and0 (.A(credit_0), .B(core_rst_n), .Y(credit_d0));
  DFFHQNx1_ASAP7_75t_R credit_register0 (.CLK(core_clk), .D(credit_d0), .QN(credit_q0));
  AND2x2_ASAP7_75t_R credit_and1 (.A(credit_1), .B(core_rst_n), .Y(credit_d1));
  DFFHQNx1_ASAP7_75t_R credit_register1 (.CLK(core_clk), .D(credit_d1), .QN(credit_q1));

  // ring node and slice numbers
  DFFHQNx1_ASAP7_75t_R ring_register (.CLK(ring_clk), .D(ring_in_valid), .QN(ring_q));
  TIELOx1_ASAP7_75t_R tie_low (.L(zero));
  TIEHIx1_ASAP7_75t_R tie_high (.H(one));
  BUFx2_ASAP7_75t_R time_buffer (.A(time0), .Y(time0_buffered));

  ccu_slice u_slice0 (.core_clk(core_clk), .core_rst_n(partition_reset), .ring_clk(ring_clk), .scan_in(scan_in[0]),
    .scan_out(scan_a), .slice_id(zero), .mark_in_valid(valid_0), .mark_in_data({data1_q0, data0_q0}),
    .mark_in_credit(credit_0), .time_in({time1, time0_buffered}), .sched_out_valid(message_valid_0),
    .sched_out_local({local1_0, local0_0}), .ring_in_valid(ring_q), .ring_out_valid(ring_a));
  ccu_slice u_slice1 (.core_clk(core_clk), .core_rst_n(partition_reset), .ring_clk(ring_clk), .scan_in(scan_a),
    .scan_out(scan_b), .slice_id(one), .mark_in_valid(valid_1), .mark_in_data({data1_q1, data0_q1}),
    .mark_in_credit(credit_1), .time_in({time1, time0_buffered}), .sched_out_valid(message_valid_1),
    .sched_out_local({local1_1, local0_1}), .ring_in_valid(ring_a), .ring_out_valid(ring_b));
  DFFHQNx1_ASAP7_75t_R station (.CLK(core_clk), .D(local0_1), .QN(station_q));
  INVx1_ASAP7_75t_R station_invert (.A(station_q), .Y(local0_1_late));
  BUFx2_ASAP7_75t_R ring_repeater (.A(ring_b), .Y(ring_c));
  ccu_sched u_sched (.core_clk(core_clk), .core_rst_n(partition_reset), .ring_clk(ring_clk), .scan_in(scan_b),
    .scan_out(scan_out[0]), .time_out({time1, time0}), .sched_in_valid({message_valid_1, message_valid_0}),
    .sched_in_local({local1_1, local0_1_late, local1_0, local0_0}), .ring_in_valid(ring_c), .ring_out_valid(ring_out_valid),
    .grant_valid(grant_valid));
endmodule
