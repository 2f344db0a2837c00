// West ingress for one record stream

module ccu_ingress #(
  parameter int PAYLOAD_W = 49,
  parameter int DEPTH     = 8
) (
  input  logic                                       core_clk,
  input  logic                                       core_rst_n,
  input  logic                                       scan_en,
  input  logic                                       test_mode,
  input  logic                                       open_next,
  input  logic                                       in_valid,
  input  logic [ccu_pkg::DEST_W-1:0]                 in_dest,
  input  logic [PAYLOAD_W-1:0]                       in_payload,
  output logic                                       in_ready,
  output logic                                       drop,
  output logic [ccu_pkg::SLICES-1:0]                 slice_valid,
  output logic [ccu_pkg::SLICES-1:0]
               [PAYLOAD_W+ccu_pkg::LOCAL_W-1:0]      slice_data,
  input  logic [ccu_pkg::SLICES-1:0]                 slice_credit
);

  import ccu_pkg::*;

  localparam int RECORD_W = PAYLOAD_W + LOCAL_W;
  localparam int COUNT_W  = $clog2(DEPTH + 1);
  localparam int SUM_W    = COUNT_W + 1;

  logic                            accept;
  logic                            west_valid;
  logic [DEST_W-1:0]               west_dest;
  logic [PAYLOAD_W-1:0]            west_payload;
  logic                            west_clk;
  logic [1:0]                      west_slice;
  logic                            west_out_of_range;
  logic [SLICES-1:0]               push;
  logic [SLICES-1:0][COUNT_W-1:0]  count;
  logic [SLICES-1:0]               room;

  assign accept = in_valid && in_ready;

  // west input register
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      west_valid <= 1'b0;
    end else begin
      west_valid <= accept;
    end
  end

  ccu_clock_gate u_west_gate (
    .clk       (core_clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .gated_clk (west_clk)
  );

  always_ff @(posedge west_clk) begin
    west_dest    <= in_dest;
    west_payload <= in_payload;
  end

  // steer by dest[9:8]
  assign west_slice = west_dest[DEST_W-1:LOCAL_W];

  if (DESTS_PER_SLICE < (1 << LOCAL_W)) begin : g_range
    assign west_out_of_range = (west_dest[LOCAL_W-1:0] >= LOCAL_W'(DESTS_PER_SLICE));
  end else begin : g_full_range
    assign west_out_of_range = 1'b0;
  end

  assign drop = west_valid && west_out_of_range;

  // per-slice queues
  for (genvar k = 0; k < SLICES; k++) begin : g_slice
    assign push[k] = west_valid && !west_out_of_range && (west_slice == 2'(k));

    ccu_ingress_queue #(
      .WIDTH (RECORD_W),
      .DEPTH (DEPTH)
    ) u_queue (
      .core_clk   (core_clk),
      .core_rst_n (core_rst_n),
      .scan_en    (scan_en),
      .test_mode  (test_mode),
      .push       (push[k]),
      .push_data  ({west_payload, west_dest[LOCAL_W-1:0]}),
      .count      (count[k]),
      .send_valid (slice_valid[k]),
      .send_data  (slice_data[k]),
      .credit_in  (slice_credit[k])
    );

    // Reserve room for the record in the west register and the one being
    // accepted now, so a record accepted next cycle always finds space.
    assign room[k] = (SUM_W'(count[k])
                      + SUM_W'(west_valid && (west_slice == 2'(k)))
                      + SUM_W'(accept && (in_dest[DEST_W-1:LOCAL_W] == 2'(k))))
                     <= SUM_W'(DEPTH - 1);
  end

  // ready from a register at the west edge
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= open_next && (&room);
    end
  end

endmodule
