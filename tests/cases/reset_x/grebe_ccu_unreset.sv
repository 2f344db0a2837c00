// Top with an acknowledgment ready held by a register without reset

module grebe_ccu_unreset (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        mark_valid,
  input  logic [63:0] mark_data,
  output logic        mark_ready,
  input  logic        ack_valid,
  input  logic [63:0] ack_data,
  output logic        ack_ready,
  output logic        grant_valid,
  output logic [2:0]  grant_vc,
  output logic [9:0]  grant_dest,
  input  logic [7:0]  credit_return,
  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_data,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [4:0]  scan_in,
  output logic [4:0]  scan_out
);

  logic ready;
  logic enable;

  grebe_ccu u_top (
    .ack_ready (ready),
    .*
  );

  // The enable only loads when an acknowledgment is taken, so it stays
  // unknown from power-up until the first one.
  always_ff @(posedge core_clk) begin
    if (ack_valid && ready) begin
      enable <= 1'b1;
    end
  end

  assign ack_ready = ready & enable;

endmodule
