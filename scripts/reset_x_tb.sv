// Reset from unknown state

`timescale 1ns/1ps

`ifndef RESET_X_DUT
`define RESET_X_DUT grebe_ccu
`endif

module reset_x_tb;

  localparam real CORE_PERIOD = 1.205;
  localparam real RING_PERIOD = 10.0;
  localparam real RING_PHASE = 2.3;
  localparam int RESET_RING_CYCLES = 4;
  localparam int SWEEP_CYCLES = 128;
  localparam int READY_LIMIT = SWEEP_CYCLES + 16;
  localparam int RESET_SETTLE = 8;
  localparam int RUN_CYCLES = 400;
  localparam int RING_TIMEOUT = 100;

  logic        core_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        mark_valid = 1'b0;
  logic [63:0] mark_data = 'x;
  logic        ack_valid = 1'b0;
  logic [63:0] ack_data = 'x;
  logic [7:0]  credit_return = '0;
  logic        ring_in_valid = 1'b0;
  logic [47:0] ring_in_data = 'x;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [4:0]  scan_in = '0;
  wire         mark_ready;
  wire         ack_ready;
  wire         grant_valid;
  wire  [2:0]  grant_vc;
  wire  [9:0]  grant_dest;
  wire         ring_out_valid;
  wire  [47:0] ring_out_data;
  wire  [4:0]  scan_out;

  int  errors = 0;
  int  grants = 0;
  int  responses = 0;
  int  core_checked = 0;
  int  ring_checked = 0;
  bit  in_reset = 1'b0;
  bit  core_settled = 1'b0;
  bit  ring_settled = 1'b0;
  bit  finished = 1'b0;
  int  records_sent = 0;

  `RESET_X_DUT dut (.*);

  // Clocks
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  initial begin
    #(RING_PHASE);
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  function automatic void fail(string text);
    if (errors < 10) begin
      $display("reset_x: at %0t ps: %s", $time, text);
    end
    errors++;
  endfunction

  // Check the core-side outputs before each rising edge
  // While the resets are asserted the handshake outputs must be known and low.
  // From the release on every control output must be known, and the grant's
  // fields while grant_valid is high.
  always @(negedge core_clk) begin
    if (in_reset && {mark_ready, ack_ready, grant_valid} !== 3'b000) begin
      fail($sformatf("in reset mark_ready %b ack_ready %b grant_valid %b", mark_ready, ack_ready, grant_valid));
    end
    if (core_settled && !finished) begin
      core_checked++;
      if ($isunknown({mark_ready, ack_ready, grant_valid, scan_out})) begin
        fail($sformatf("mark_ready %b ack_ready %b grant_valid %b scan_out %b", mark_ready, ack_ready, grant_valid, scan_out));
      end
      if (grant_valid === 1'b1) begin
        grants++;
        if ($isunknown({grant_vc, grant_dest})) begin
          fail($sformatf("grant_vc %b grant_dest %b while grant_valid", grant_vc, grant_dest));
        end
      end
    end
  end

  // Check the ring output on its own clock
  always @(negedge ring_clk) begin
    if (ring_settled && !finished) begin
      ring_checked++;
      if ($isunknown(ring_out_valid)) begin
        fail("ring_out_valid unknown");
      end else if (ring_out_valid && $isunknown(ring_out_data)) begin
        fail($sformatf("ring_out_data %h while ring_out_valid", ring_out_data));
      end
    end
  end

  // One ring access and its response
  task automatic ring_access(input int node, input int address, input bit write, input logic [31:0] data);
    logic [1:0] answer;
    answer = write ? 2'd3 : 2'd2;
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {write ? 2'd1 : 2'd0, 1'b0, 3'(node), 10'(address), data};
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 'x;
    for (int cycle = 0; cycle < RING_TIMEOUT; cycle++) begin
      @(negedge ring_clk);
      if (ring_out_valid === 1'b1 && ring_out_data[47:46] === answer && ring_out_data[44:42] === 3'(node)
          && ring_out_data[41:32] === 10'(address)) begin
        responses++;
        if (ring_out_data[45] !== 1'b0) begin
          fail($sformatf("ring access to node %0d address %0d answered with an error", node, address));
        end
        return;
      end
    end
    fail($sformatf("no response to the ring access to node %0d address %0d", node, address));
  endtask

  // Feedback records and acknowledgments for the enabled destinations
  // Data is unknown whenever valid is low.
  task automatic send_records(int count);
    for (int index = 0; index < count; index++) begin
      logic [9:0] dest;
      dest = {2'(index), 8'(index % 2)};
      @(negedge core_clk);
      mark_valid = 1'b1;
      mark_data = {5'd0, 24'(1000 + 16 * index), 24'(900), 1'(index % 3 == 0), dest};
      ack_valid = 1'b1;
      ack_data = {34'd0, 20'd256, dest};
      do begin
        @(posedge core_clk);
      end while (!(mark_ready === 1'b1 && ack_ready === 1'b1));
      records_sent++;
      @(negedge core_clk);
      mark_valid = 1'b0;
      mark_data = 'x;
      ack_valid = 1'b0;
      ack_data = 'x;
    end
  endtask

  // Reset from unknown state, release, wait for the sweep, then run traffic
  initial begin
    int waited;
    $display("reset_x: both resets asserted from time 0, both clocks running");

    // Judge the outputs once the reset has passed the synchronizers
    repeat (RESET_SETTLE) @(posedge core_clk);
    in_reset = 1'b1;
    repeat (RESET_RING_CYCLES) @(posedge ring_clk);

    // Release each reset apart from either clock edge
    #0.4 core_rst_n = 1'b1;
    in_reset = 1'b0;
    core_settled = 1'b1;
    #1.1 ring_rst_n = 1'b1;
    ring_settled = 1'b1;
    $display("reset_x: resets released at %0t ps", $time);

    // Wait for the end of the SRAM sweep
    waited = 0;
    while (mark_ready !== 1'b1 && waited < READY_LIMIT) begin
      @(posedge core_clk);
      waited++;
    end
    if (mark_ready !== 1'b1) begin
      fail($sformatf("mark_ready not high %0d cycles after the reset", READY_LIMIT));
    end else begin
      $display("reset_x: mark_ready high %0d core cycles after the release", waited);
    end

    // Enable two destinations in every slice and start grants
    for (int slice = 0; slice < 4; slice++) begin
      for (int local_id = 0; local_id < 2; local_id++) begin
        ring_access(1 + slice, 7, 1'b1, 32'h100 | local_id);
      end
    end
    ring_access(5, 3, 1'b1, 32'd1);
    ring_access(0, 0, 1'b0, 32'd0);
    send_records(8);

    // Return credits while grants run
    fork
      repeat (RUN_CYCLES) @(posedge core_clk);
      repeat (20) begin
        @(negedge core_clk);
        credit_return = 8'($urandom);
        @(negedge core_clk);
        credit_return = '0;
      end
    join
    finished = 1'b1;

    // Summary
    $display("reset_x: checked %0d core cycles and %0d ring cycles, %0d grants, %0d ring responses, %0d records each way",
             core_checked, ring_checked, grants, responses, records_sent);
    if (grants == 0) begin
      fail("no grant was made, so the grant fields went unchecked");
    end
    if (responses == 0) begin
      fail("no ring response came back, so ring_out_data went unchecked");
    end
    if (errors) begin
      $display("reset_x: FAIL, %0d errors", errors);
      $error("reset from unknown state failed");
    end else begin
      $display("reset_x: PASS");
    end
    $finish;
  end

endmodule
