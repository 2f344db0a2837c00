// Window status queue properties

`ifndef QUEUE_SPARE
`define QUEUE_SPARE 0
`endif

module ccu_window_props #(
  parameter int QUEUE_DEPTH = 8,
  parameter int INDEX_W     = 3,
  parameter int SPARE       = `QUEUE_SPARE
) (
  input logic             core_clk,
  input logic             core_rst_n,
  input logic [INDEX_W:0] fill
);

  // Highest count allowed
  localparam logic [INDEX_W:0] BOUND = (INDEX_W+1)'(QUEUE_DEPTH - SPARE);

  // Start from a core reset
  // The tracker's registers have no initial values, so the first cycle is
  // taken in reset and nothing is checked until the edge that ends it. Every
  // other input, and the SRAM contents, stay free in every cycle.
  logic first_cycle = 1'b1;

  always_ff @(posedge core_clk) begin
    first_cycle <= 1'b0;
  end

  always_comb begin
    if (first_cycle) begin
      assume (!core_rst_n);
    end
  end

  // Bound the queue
  always_comb begin
    if (!first_cycle) begin
      assert (fill <= BOUND);
    end
  end

  // Reach the bound
  always_comb begin
    if (!first_cycle) begin
      cover (fill == BOUND);
    end
  end

endmodule

bind ccu_window ccu_window_props #(
  .QUEUE_DEPTH (QUEUE_DEPTH),
  .INDEX_W     (INDEX_W)
) u_queue_props (
  .core_clk   (core_clk),
  .core_rst_n (core_rst_n),
  .fill       (fill)
);
