// Register ring node

module ccu_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [2:0]  node_id,
  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_data,
  input  logic        core_ready,
  output logic        reg_valid,
  output logic        reg_write,
  output logic [9:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error
);

  import ccu_pkg::*;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_LAUNCH,
    STATE_ACCESS,
    STATE_RESPOND
  } node_state_t;

  // ring side
  node_state_t       state;
  logic              request_mine;
  logic              take;
  logic              launch;
  logic              complete;
  logic              respond;
  logic              ring_down;
  logic [1:0]        ring_down_count;
  logic              request_toggle;
  logic              acknowledge_sync;
  logic              hold_write;
  logic [9:0]        hold_addr;
  logic [31:0]       hold_data;
  logic              hold_error;
  logic              hold_enable;
  logic              hold_clk;
  logic [RING_W-1:0] response_frame;
  logic [RING_W-1:0] busy_frame;

  // core side
  logic              ring_down_core;
  logic              request_sync;
  logic              acknowledge_toggle;
  logic              core_clear;
  logic              pending;
  logic              issue;
  logic              answer;
  logic              answer_error;
  logic              request_clk;
  logic              response_clk;
  logic              response_error;
  logic [31:0]       response_data;

  // decode frames for this node
  assign request_mine = ring_in_valid
                      && (ring_in_data[FRAME_KIND_LSB+1] == 1'b0)
                      && (ring_in_data[FRAME_NODE_LSB+:3] == node_id);

  assign take     = request_mine && (state == STATE_IDLE);
  assign launch   = (state == STATE_LAUNCH) && !ring_down && (request_toggle == acknowledge_sync);
  assign complete = (state == STATE_ACCESS) && (request_toggle == acknowledge_sync);
  assign respond  = (state == STATE_RESPOND) && !ring_in_valid;

  // access sequence
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      state <= STATE_IDLE;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (take) begin
            state <= STATE_LAUNCH;
          end
        end
        STATE_LAUNCH: begin
          if (launch) begin
            state <= STATE_ACCESS;
          end
        end
        STATE_ACCESS: begin
          if (complete) begin
            state <= STATE_RESPOND;
          end
        end
        STATE_RESPOND: begin
          if (respond) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // Hold the ring side down for three cycles after its reset. The core side
  // sees ring_down before the request toggle clears and keeps tracking the
  // toggle until the clear has crossed, so the clear never looks like a request.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_down_count <= 2'd3;
      ring_down       <= 1'b1;
    end else begin
      ring_down <= (ring_down_count != 2'd0);
      if (ring_down_count != 2'd0) begin
        ring_down_count <= ring_down_count - 2'd1;
      end
    end
  end

  // request toggle
  always_ff @(posedge ring_clk) begin
    if (ring_down) begin
      request_toggle <= 1'b0;
    end else if (launch) begin
      request_toggle <= !request_toggle;
    end
  end

  ccu_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_acknowledge_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .async_in (acknowledge_toggle),
    .sync_out (acknowledge_sync)
  );

  // ring-side holding register
  assign hold_enable = take || complete;

  ccu_clock_gate u_hold_gate (
    .clk       (ring_clk),
    .enable    (hold_enable),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .gated_clk (hold_clk)
  );

  // A write response echoes the write data and a read response carries the
  // core's read data. The core response is stable once the toggle has crossed.
  always_ff @(posedge hold_clk) begin
    if (take) begin
      hold_write <= ring_in_data[FRAME_KIND_LSB];
      hold_addr  <= ring_in_data[FRAME_ADDR_LSB+:REG_ADDR_W];
      hold_data  <= ring_in_data[REG_DATA_W-1:0];
      hold_error <= 1'b0;
    end else if (complete) begin
      hold_error <= response_error;
      if (response_error) begin
        hold_data <= '0;
      end else if (!hold_write) begin
        hold_data <= response_data;
      end
    end
  end

  // response frames
  assign response_frame = {1'b1, hold_write, hold_error, node_id, hold_addr, hold_data};
  assign busy_frame     = {1'b1, ring_in_data[FRAME_KIND_LSB], 1'b1, ring_in_data[FRAME_NODE_LSB+:3],
                           ring_in_data[FRAME_ADDR_LSB+:REG_ADDR_W], {REG_DATA_W{1'b0}}};

  // ring output register
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
    end else begin
      ring_out_valid <= (ring_in_valid && !take) || respond;
      if (respond) begin
        ring_out_data <= response_frame;
      end else if (request_mine) begin
        ring_out_data <= busy_frame;
      end else begin
        ring_out_data <= ring_in_data;
      end
    end
  end

  // ring reset into the core domain
  ccu_sync #(
    .WIDTH (1)
  ) u_ring_down_sync (
    .clk      (core_clk),
    .rst_n    (1'b1),
    .async_in (ring_down),
    .sync_out (ring_down_core)
  );

  // The request synchronizer ignores the core reset, so that the
  // acknowledge toggle can follow it through the reset without losing a request.
  ccu_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (core_clk),
    .rst_n    (1'b1),
    .async_in (request_toggle),
    .sync_out (request_sync)
  );

  // core-side access control
  assign core_clear   = !core_rst_n || ring_down_core;
  assign pending      = request_sync != acknowledge_toggle;
  assign issue        = pending && !core_clear && !reg_valid && core_ready;
  assign answer       = pending && (core_clear || reg_valid || !core_ready);
  assign answer_error = core_clear || !reg_valid || reg_error;

  always_ff @(posedge core_clk) begin
    if (core_clear) begin
      reg_valid <= 1'b0;
    end else begin
      reg_valid <= issue;
    end
  end

  // In reset the acknowledge toggle follows the request toggle, which answers
  // a cut-off access with an error and never replays it.
  always_ff @(posedge core_clk) begin
    if (core_clear || answer) begin
      acknowledge_toggle <= request_sync;
    end
  end

  // core-side request register
  ccu_clock_gate u_request_gate (
    .clk       (core_clk),
    .enable    (issue),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    reg_write <= hold_write;
    reg_addr  <= hold_addr;
    reg_wdata <= hold_data;
  end

  // core-side response register
  ccu_clock_gate u_response_gate (
    .clk       (core_clk),
    .enable    (answer),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .gated_clk (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_error <= answer_error;
    response_data  <= answer_error ? '0 : reg_rdata;
  end

endmodule
