// Slice record queue

module ccu_slice_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
) (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             scan_en,
  input  logic             test_mode,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  localparam int INDEX_W = $clog2(DEPTH);

  logic [INDEX_W-1:0]          write_index;
  logic [INDEX_W-1:0]          read_index;
  logic [INDEX_W:0]            fill;
  logic [DEPTH-1:0][WIDTH-1:0] entry;

  // storage, one gated clock per entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] stored;

    ccu_clock_gate u_gate (
      .clk       (core_clk),
      .enable    (push && (write_index == INDEX_W'(i))),
      .scan_en   (scan_en),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= push_data;
    end

    assign entry[i] = stored;
  end

  // pointers and fill level
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_index <= '0;
      read_index  <= '0;
      fill        <= '0;
    end else begin
      write_index <= write_index + INDEX_W'(push);
      read_index  <= read_index + INDEX_W'(pop);
      fill        <= fill + (INDEX_W+1)'(push) - (INDEX_W+1)'(pop);
    end
  end

  // head of the queue
  assign head_valid = (fill != '0);
  assign head_data  = entry[read_index];

endmodule
