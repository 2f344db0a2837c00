// Integrated clock gate wrapper

// The test enable opens the gate during scan shift and in test mode, so every
// register behind the gate sees the shift clock.
module ccu_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  input  logic test_mode,
  output logic gated_clk
);

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (scan_en | test_mode),
    .GCLK (gated_clk)
  );

endmodule
