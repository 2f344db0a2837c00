// Slice register block

module ccu_slice_regs
  import ccu_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  sweep_active,
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [1:0]            slice_id,
  input  logic                  reg_valid,
  input  logic                  reg_write,
  input  logic [REG_ADDR_W-1:0] reg_addr,
  input  logic [REG_DATA_W-1:0] reg_wdata,
  output logic [REG_DATA_W-1:0] reg_rdata,
  output logic                  reg_error,
  output logic [7:0]            ai_step,
  output logic [3:0]            period_shift,
  output logic [9:0]            delay_target,
  output logic [RATE_W-1:0]     dest_rate,
  output logic [LIMIT_W-1:0]    dest_limit,
  output logic [LOCAL_W-1:0]    control_local,
  output logic                  command_enable,
  output logic                  command_rate_valid,
  output logic                  command_window_valid,
  input  logic                  command_rate_taken,
  input  logic                  command_window_taken,
  output logic                  probe_rate_valid,
  output logic                  probe_window_valid,
  input  logic                  probe_taken,
  input  logic [3:0]            control_flags,
  input  logic                  probe_done,
  input  logic [63:0]           probe_word,
  input  logic                  clamp_event,
  input  logic                  drop_event,
  input  logic                  stamp_event,
  input  logic [LOCAL_W-1:0]    stamp_local,
  input  logic [CYCLE_W-1:0]    stamp_time
);

  localparam int PERIOD_SHIFT_MAX = 11;

  logic                  write_access;
  logic                  known;
  logic                  read_only;
  logic                  rejected;
  logic                  accept;
  logic                  config_write;
  logic                  config_clk;
  logic                  stamp_clk;
  logic                  probe_clk;
  logic [1:0]            command_code;
  logic [LOCAL_W-1:0]    command_target;
  logic                  command_bad;
  logic                  command_pending;
  logic                  status_clamped;
  logic                  status_dropped;
  logic                  command_rate_pending;
  logic                  command_window_pending;
  logic [LOCAL_W-1:0]    command_local;
  logic                  probe_pending;
  logic                  probe_issued;
  logic                  probe_window;
  logic [LOCAL_W-1:0]    probe_local;
  logic [3:0]            probe_flags;
  logic [63:0]           probe_data;
  logic                  stamp_valid;
  logic [LOCAL_W-1:0]    stamp_id;
  logic [CYCLE_W-1:0]    stamp_cycle;

  // Decode the access
  assign write_access   = reg_valid && reg_write;
  assign command_code   = reg_wdata[9:8];
  assign command_target = reg_wdata[LOCAL_W-1:0];
  assign command_bad    = (command_code != 2'd1) && (command_code != 2'd2);

  always_comb begin
    known     = 1'b1;
    read_only = 1'b0;
    rejected  = 1'b0;
    case (reg_addr)
      SLICE_ID, SLICE_STAMP_LOCAL, SLICE_STAMP_TIME, SLICE_PROBE_LOW, SLICE_PROBE_HIGH, SLICE_PROBE_FLAGS: begin
        read_only = 1'b1;
      end
      SLICE_STATUS, SLICE_AI_STEP, SLICE_DELAY_TARGET, SLICE_DEST_RATE, SLICE_DEST_LIMIT: begin
      end
      SLICE_PERIOD_SHIFT: begin
        rejected = (reg_wdata > REG_DATA_W'(PERIOD_SHIFT_MAX));
      end
      SLICE_DEST_CTRL: begin
        rejected = command_bad || (32'(command_target) >= 32'(DESTS_PER_SLICE)) || command_pending;
      end
      SLICE_PROBE_SELECT: begin
        rejected = probe_pending;
      end
      default: begin
        known = 1'b0;
      end
    endcase
  end

  assign reg_error = reg_valid && (!known || (reg_write && (read_only || rejected)));
  assign accept    = write_access && !reg_error;

  // Read data
  always_comb begin
    reg_rdata = '0;
    case (reg_addr)
      SLICE_ID:           reg_rdata = ID_SLICE + REG_DATA_W'(slice_id);
      SLICE_STATUS:       reg_rdata = REG_DATA_W'({status_dropped, status_clamped});
      SLICE_AI_STEP:      reg_rdata = REG_DATA_W'(ai_step);
      SLICE_PERIOD_SHIFT: reg_rdata = REG_DATA_W'(period_shift);
      SLICE_DELAY_TARGET: reg_rdata = REG_DATA_W'(delay_target);
      SLICE_DEST_RATE:    reg_rdata = REG_DATA_W'(dest_rate);
      SLICE_DEST_LIMIT:   reg_rdata = REG_DATA_W'(dest_limit);
      SLICE_DEST_CTRL:    reg_rdata = REG_DATA_W'(command_pending);
      SLICE_STAMP_LOCAL:  reg_rdata = REG_DATA_W'({stamp_valid, stamp_id});
      SLICE_STAMP_TIME:   reg_rdata = stamp_cycle;
      SLICE_PROBE_SELECT: reg_rdata = REG_DATA_W'({probe_pending, probe_window, probe_local});
      SLICE_PROBE_LOW:    reg_rdata = probe_data[31:0];
      SLICE_PROBE_HIGH:   reg_rdata = probe_data[63:32];
      SLICE_PROBE_FLAGS:  reg_rdata = REG_DATA_W'(probe_flags);
      default:            reg_rdata = '0;
    endcase
  end

  // Configuration registers
  assign config_write = accept && ((reg_addr == SLICE_AI_STEP) || (reg_addr == SLICE_PERIOD_SHIFT)
                                   || (reg_addr == SLICE_DELAY_TARGET) || (reg_addr == SLICE_DEST_RATE)
                                   || (reg_addr == SLICE_DEST_LIMIT));

  ccu_clock_gate u_config_gate (
    .clk       (core_clk),
    .enable    (!core_rst_n || config_write),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!core_rst_n) begin
      ai_step      <= AI_STEP_RESET;
      period_shift <= PERIOD_SHIFT_RESET;
      delay_target <= DELAY_TARGET_RESET;
      dest_rate    <= DEST_RATE_RESET;
      dest_limit   <= DEST_LIMIT_RESET;
    end else begin
      if (config_write && (reg_addr == SLICE_AI_STEP)) begin
        ai_step <= reg_wdata[7:0];
      end
      if (config_write && (reg_addr == SLICE_PERIOD_SHIFT)) begin
        period_shift <= reg_wdata[3:0];
      end
      if (config_write && (reg_addr == SLICE_DELAY_TARGET)) begin
        delay_target <= reg_wdata[9:0];
      end
      if (config_write && (reg_addr == SLICE_DEST_RATE)) begin
        dest_rate <= reg_wdata[RATE_W-1:0];
      end
      if (config_write && (reg_addr == SLICE_DEST_LIMIT)) begin
        dest_limit <= reg_wdata[LIMIT_W-1:0];
      end
    end
  end

  // Clamp status, write 1 to clear
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      status_clamped <= 1'b0;
    end else if (clamp_event) begin
      status_clamped <= 1'b1;
    end else if (accept && (reg_addr == SLICE_STATUS) && reg_wdata[0]) begin
      status_clamped <= 1'b0;
    end
  end

  // Drop status, write 1 to clear
  // Set when the rate pipeline drops a record because its destination is not
  // enabled. A drop in the cycle of a clearing write wins, so no drop is lost.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      status_dropped <= 1'b0;
    end else if (drop_event) begin
      status_dropped <= 1'b1;
    end else if (accept && (reg_addr == SLICE_STATUS) && reg_wdata[1]) begin
      status_dropped <= 1'b0;
    end
  end

  // Destination command
  // An enable has a rate part (flags, and a new rate word when no token is
  // held) and a window part (the limit). A disable has only the rate part.
  assign command_pending = command_rate_pending || command_window_pending;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      command_rate_pending   <= 1'b0;
      command_window_pending <= 1'b0;
      command_enable         <= 1'b0;
      command_local          <= '0;
    end else if (accept && (reg_addr == SLICE_DEST_CTRL)) begin
      command_rate_pending   <= 1'b1;
      command_window_pending <= (command_code == 2'd1);
      command_enable         <= (command_code == 2'd1);
      command_local          <= command_target;
    end else begin
      if (command_rate_taken) begin
        command_rate_pending <= 1'b0;
      end
      if (command_window_taken) begin
        command_window_pending <= 1'b0;
      end
    end
  end

  assign command_rate_valid   = command_rate_pending;
  assign command_window_valid = command_window_pending;

  // Probe request
  // A probe waits for a pending command, so the flags that it captures belong
  // to its own destination.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      probe_pending <= 1'b0;
      probe_issued  <= 1'b0;
      probe_window  <= 1'b0;
      probe_local   <= '0;
      probe_flags   <= '0;
    end else if (accept && (reg_addr == SLICE_PROBE_SELECT)) begin
      probe_pending <= 1'b1;
      probe_issued  <= 1'b0;
      probe_window  <= reg_wdata[LOCAL_W];
      probe_local   <= reg_wdata[LOCAL_W-1:0];
    end else begin
      if (probe_taken) begin
        probe_issued <= 1'b1;
        probe_flags  <= control_flags;
      end
      if (probe_done) begin
        probe_pending <= 1'b0;
      end
    end
  end

  assign control_local      = command_pending ? command_local : probe_local;
  assign probe_rate_valid   = probe_pending && !probe_issued && !probe_window && !command_pending;
  assign probe_window_valid = probe_pending && !probe_issued && probe_window && !command_pending;

  // Probed word and grant stamp
  // Both are cleared by the sweep after a core reset. No access reaches them
  // before it ends.
  ccu_clock_gate u_probe_gate (
    .clk       (core_clk),
    .enable    (sweep_active || probe_done),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .gated_clk (probe_clk)
  );

  always_ff @(posedge probe_clk) begin
    if (sweep_active) begin
      probe_data <= '0;
    end else begin
      probe_data <= probe_word;
    end
  end

  ccu_clock_gate u_stamp_gate (
    .clk       (core_clk),
    .enable    (sweep_active || stamp_event),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .gated_clk (stamp_clk)
  );

  always_ff @(posedge stamp_clk) begin
    if (sweep_active) begin
      stamp_valid <= 1'b0;
      stamp_id    <= '0;
      stamp_cycle <= '0;
    end else begin
      stamp_valid <= 1'b1;
      stamp_id    <= stamp_local;
      stamp_cycle <= stamp_time;
    end
  end

endmodule
