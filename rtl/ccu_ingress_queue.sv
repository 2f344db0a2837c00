// Ingress queue for one slice

module ccu_ingress_queue #(
  parameter int WIDTH = 57,
  parameter int DEPTH = 8
) (
  input  logic                         core_clk,
  input  logic                         core_rst_n,
  input  logic                         scan_en,
  input  logic                         test_mode,
  input  logic                         push,
  input  logic [WIDTH-1:0]             push_data,
  output logic [$clog2(DEPTH+1)-1:0]   count,
  output logic                         send_valid,
  output logic [WIDTH-1:0]             send_data,
  input  logic                         credit_in
);

  import ccu_pkg::*;

  localparam int POINTER_W = $clog2(DEPTH);
  localparam int COUNT_W   = $clog2(DEPTH + 1);
  localparam int CREDIT_W  = $clog2(SLICE_QUEUE_DEPTH + 1);

  logic [WIDTH-1:0]            entry [DEPTH];
  logic [DEPTH-1:0]            entry_clk;
  logic [DEPTH-1:0]            entry_write;
  logic [POINTER_W-1:0]        write_pointer;
  logic [POINTER_W-1:0]        read_pointer;
  logic [CREDIT_W-1:0]         credits;
  logic                        credit_returned;
  logic                        empty;
  logic                        send;
  logic                        fifo_write;
  logic                        fifo_read;
  logic                        send_clk;

  // send when a credit is held, straight from the west register when empty
  assign empty      = (count == '0);
  assign send       = (credits != '0) && (!empty || push);
  assign fifo_write = push && !(send && empty);
  assign fifo_read  = send && !empty;

  // entry storage
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [WIDTH-1:0] stored;

    assign entry_write[i] = fifo_write && (write_pointer == POINTER_W'(i));
    assign entry[i]       = stored;

    ccu_clock_gate u_entry_gate (
      .clk       (core_clk),
      .enable    (entry_write[i]),
      .scan_en   (scan_en),
      .test_mode (test_mode),
      .gated_clk (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      stored <= push_data;
    end
  end

  // pointers and count
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (fifo_write) begin
        write_pointer <= (write_pointer == POINTER_W'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (fifo_read) begin
        read_pointer <= (read_pointer == POINTER_W'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + COUNT_W'(fifo_write) - COUNT_W'(fifo_read);
    end
  end

  // credits for the slice queue
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      credit_returned <= 1'b0;
      credits         <= CREDIT_W'(SLICE_QUEUE_DEPTH);
    end else begin
      credit_returned <= credit_in;
      credits         <= credits + CREDIT_W'(credit_returned) - CREDIT_W'(send);
    end
  end

  // send register toward the slice
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      send_valid <= 1'b0;
    end else begin
      send_valid <= send;
    end
  end

  ccu_clock_gate u_send_gate (
    .clk       (core_clk),
    .enable    (send),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .gated_clk (send_clk)
  );

  always_ff @(posedge send_clk) begin
    send_data <= empty ? push_data : entry[read_pointer];
  end

endmodule
