// Small top with its own flop and two partitions on each chain

module tiny_top (core_clk, ring_clk, scan_en, test_mode, data_in, data_out, scan_in, scan_out);
  input core_clk;
  input ring_clk;
  input scan_en;
  input test_mode;
  input data_in;
  output data_out;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire ring_clk_buffered;
  wire top_q, middle, chain0_a, chain1_a, chain1_b, data_a, data_b;

  // own flop at the head of chain 0
  SDFHx1_ASAP7_75t_R top0 (.CLK(core_clk), .D(data_in), .SE(scan_en), .SI(scan_in[0]), .QN(top_q));
  BUFx4_ASAP7_75t_R ring_buffer (.A(ring_clk), .Y(ring_clk_buffered));

  // chain 0 runs top0, u_part0, u_part1; chain 1 has an inverter between the partitions
  tiny_part u_part0 (.core_clk(core_clk), .ring_clk(ring_clk_buffered), .scan_en(scan_en), .test_mode(test_mode),
    .data_in(data_in), .data_out(data_a), .scan_in({scan_in[1], top_q}), .scan_out({chain1_a, chain0_a}));
  INVx1_ASAP7_75t_R chain1_invert (.A(chain1_a), .Y(chain1_b));
  tiny_part u_part1 (.core_clk(core_clk), .ring_clk(ring_clk_buffered), .scan_en(scan_en), .test_mode(test_mode),
    .data_in(data_a), .data_out(data_b), .scan_in({chain1_b, chain0_a}), .scan_out(scan_out));
  BUFx2_ASAP7_75t_R data_buffer (.A(data_b), .Y(data_out));
endmodule
