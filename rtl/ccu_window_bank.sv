// Window bank pipeline

module ccu_window_bank
  import ccu_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     core_rst_n,
  input  logic                     sweep_active,
  input  logic [LOCAL_W-2:0]       sweep_address,
  input  logic                     issue_valid,
  input  logic [1:0]               issue_kind,
  input  logic [LOCAL_W-2:0]       issue_address,
  input  logic [LIMIT_W-1:0]       issue_operand,
  output logic [1:0]               reserved,
  output logic                     result_valid,
  output logic                     result_grant,
  output logic                     result_change,
  output logic                     result_open,
  output logic [LOCAL_W-2:0]       result_address,
  output logic                     clamp_event,
  output logic                     probe_done,
  output logic [OPEN_BIT:0]        probe_word
);

  localparam logic [1:0] KIND_GRANT = 2'd0;
  localparam logic [1:0] KIND_ACK   = 2'd1;
  localparam logic [1:0] KIND_LIMIT = 2'd2;
  localparam logic [1:0] KIND_PROBE = 2'd3;

  typedef struct packed {
    logic                  open;
    logic [LIMIT_W-1:0]    limit;
    logic [INFLIGHT_W-1:0] inflight;
  } window_t;

  logic                   read_valid;
  logic                   read_from_write;
  logic                   read_from_written;
  logic                   read_ahead;
  logic [1:0]             read_kind;
  logic [LOCAL_W-2:0]     read_address;
  logic [LIMIT_W-1:0]     read_operand;
  logic [63:0]            sram_word;
  window_t                arrived;
  logic                   compute_valid;
  logic                   compute_ahead;
  logic [1:0]             compute_kind;
  logic [LOCAL_W-2:0]     compute_address;
  logic [LIMIT_W-1:0]     compute_operand;
  window_t                compute_word;
  window_t                current;
  window_t                updated;
  logic [INFLIGHT_W:0]    grown;
  logic                   over_ack;
  logic                   write_valid;
  logic                   write_grant;
  logic                   write_change;
  logic                   write_clamp;
  logic [LOCAL_W-2:0]     write_address;
  window_t                write_word;
  window_t                written_word;
  logic                   sram_write_enable;
  logic [LOCAL_W-2:0]     sram_write_address;
  logic [63:0]            sram_write_data;

  // Stage 1: word arrives
  // The results of the two operations ahead have not reached the SRAM at the
  // read, and the word written on the edge of the read returns the old
  // contents, so all three are forwarded. Each choice is made a cycle early,
  // against the operation that will then hold the newer word.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    read_kind         <= issue_kind;
    read_address      <= issue_address;
    read_operand      <= issue_operand;
    read_from_write   <= compute_valid && (compute_kind != KIND_PROBE) && (compute_address == issue_address);
    read_from_written <= write_valid && (write_address == issue_address);
    read_ahead        <= read_valid && (read_kind != KIND_PROBE) && (read_address == issue_address);
  end

  // Take the youngest copy of the word
  always_comb begin
    if (read_from_write) begin
      arrived = write_word;
    end else if (read_from_written) begin
      arrived = written_word;
    end else begin
      arrived = sram_word[OPEN_BIT:0];
    end
  end

  // Stage 2: compute
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      compute_valid <= 1'b0;
    end else begin
      compute_valid <= read_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    compute_kind    <= read_kind;
    compute_ahead   <= read_ahead;
    compute_address <= read_address;
    compute_operand <= read_operand;
    compute_word    <= arrived;
  end

  assign current  = compute_ahead ? write_word : compute_word;
  assign grown    = {1'b0, current.inflight} + (INFLIGHT_W+1)'(FLIT_BYTES);
  assign over_ack = ({1'b0, compute_operand} > current.inflight);

  always_comb begin
    updated = current;
    case (compute_kind)
      KIND_GRANT: begin
        updated.inflight = grown[INFLIGHT_W] ? '1 : grown[INFLIGHT_W-1:0];
      end
      KIND_ACK: begin
        updated.inflight = over_ack ? '0 : (current.inflight - {1'b0, compute_operand});
      end
      KIND_LIMIT: begin
        updated.limit = compute_operand;
      end
      default: begin
      end
    endcase
    updated.open = (updated.inflight < {1'b0, updated.limit});
  end

  // Stage 3: write
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= compute_valid && (compute_kind != KIND_PROBE);
    end
  end

  always_ff @(posedge core_clk) begin
    write_grant     <= (compute_kind == KIND_GRANT);
    write_change    <= (updated.open != current.open);
    write_clamp     <= (compute_kind == KIND_ACK) && over_ack;
    write_address   <= compute_address;
    write_word      <= updated;
    written_word    <= write_word;
  end

  // SRAM, cleared by the sweep
  assign sram_write_enable  = sweep_active || write_valid;
  assign sram_write_address = sweep_active ? sweep_address : write_address;
  assign sram_write_data    = sweep_active ? '0 : 64'(write_word);

  ccu_sram_2p u_sram (
    .clk          (core_clk),
    .read_enable  (issue_valid),
    .read_addr    (issue_address),
    .read_data    (sram_word),
    .write_enable (sram_write_enable),
    .write_addr   (sram_write_address),
    .write_data   (sram_write_data),
    .write_mask   ('1)
  );

  // Results
  assign reserved       = 2'((read_valid && ((read_kind == KIND_ACK) || (read_kind == KIND_LIMIT))))
                        + 2'((compute_valid && ((compute_kind == KIND_ACK) || (compute_kind == KIND_LIMIT))))
                        + 2'((write_valid && !write_grant && write_change));
  assign result_valid   = write_valid;
  assign result_grant   = write_grant;
  assign result_change  = write_change;
  assign result_open    = write_word.open;
  assign result_address = write_address;
  assign clamp_event    = write_valid && write_clamp;
  assign probe_done     = compute_valid && (compute_kind == KIND_PROBE);
  assign probe_word     = current;

endmodule
