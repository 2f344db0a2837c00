// Small synthesized block

module tiny (clk, a, b, y);
  input clk;
  input [3:0] a;
  input [3:0] b;
  output [3:0] y;
  wire [3:0] nand_out;
  wire [3:0] q;
  wire n0, n1;

  NAND2x1_ASAP7_75t_L g0 (.A(a[0]), .B(b[0]), .Y(nand_out[0]));
  NAND2x1_ASAP7_75t_L g1 (.A(a[1]), .B(b[1]), .Y(nand_out[1]));
  NAND2x1_ASAP7_75t_L g2 (.A(a[2]), .B(b[2]), .Y(nand_out[2]));
  NAND2x1_ASAP7_75t_L g3 (.A(a[3]), .B(b[3]), .Y(nand_out[3]));
  DFFHQNx1_ASAP7_75t_R r0 (.CLK(clk), .D(nand_out[0]), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_R r1 (.CLK(clk), .D(nand_out[1]), .QN(q[1]));
  DFFHQNx1_ASAP7_75t_R r2 (.CLK(clk), .D(nand_out[2]), .QN(q[2]));
  DFFHQNx1_ASAP7_75t_R r3 (.CLK(clk), .D(nand_out[3]), .QN(q[3]));
  INVx1_ASAP7_75t_R i0 (.A(q[0]), .Y(y[0]));
  INVx1_ASAP7_75t_R i1 (.A(q[1]), .Y(y[1]));
  INVx1_ASAP7_75t_R i2 (.A(q[2]), .Y(y[2]));
  INVx1_ASAP7_75t_R i3 (.A(q[3]), .Y(n0));
  INVx1_ASAP7_75t_R i4 (.A(n0), .Y(n1));
  INVx1_ASAP7_75t_R i5 (.A(n1), .Y(y[3]));
endmodule
