// Small partition with a scan enable tied low

module tiny_part (core_clk, ring_clk, scan_en, test_mode, data_in, data_out, scan_in, scan_out);
  input core_clk;
  input ring_clk;
  input scan_en;
  input test_mode;
  input data_in;
  output data_out;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire gated_clk;
  wire test_enable;
  wire n1, n2, n3, n4, n5, n6, n7;

  // chain 0 on core_clk, its last flop behind a clock gate
  SDFHx1_ASAP7_75t_R core0 (.CLK(core_clk), .D(data_in), .SE(scan_en), .SI(scan_in[0]), .QN(n1));
  BUFx2_ASAP7_75t_R buffer0 (.A(n1), .Y(n2));
  SDFHx2_ASAP7_75t_L core1 (.CLK(core_clk), .D(data_in), .SE(1'b0), .SI(n2), .QN(n3));
  INVx1_ASAP7_75t_SL invert0 (.A(n3), .Y(n4));
  OR2x2_ASAP7_75t_R test_or (.A(scan_en), .B(test_mode), .Y(test_enable));
  ICGx1_ASAP7_75t_R gate0 (.CLK(core_clk), .ENA(1'b0), .SE(test_enable), .GCLK(gated_clk));
  SDFHx1_ASAP7_75t_R core2 (.CLK(gated_clk), .D(n3), .SE(scan_en), .SI(n4), .QN(n5));
  BUFx2_ASAP7_75t_R out0 (.A(n5), .Y(scan_out[0]));

  // chain 1 on ring_clk
  SDFHx1_ASAP7_75t_R ring0 (.CLK(ring_clk), .D(data_in), .SE(scan_en), .SI(scan_in[1]), .QN(n6));
  SDFHx1_ASAP7_75t_R ring1 (.CLK(ring_clk), .D(n6), .SE(scan_en), .SI(n6), .QN(n7));
  BUFx2_ASAP7_75t_R out1 (.A(n7), .Y(scan_out[1]));
  AND2x2_ASAP7_75t_R data_and (.A(n5), .B(n7), .Y(data_out));
endmodule
