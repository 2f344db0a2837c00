// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  // Chain table of the netlist: CHAINS, LENGTH, INVERT, RING_DOMAIN, LONGEST
  `include "scan_shift_chains.svh"

  localparam real PERIOD = 10.0;
  localparam real RING_PHASE = 3.0;
  localparam int PATTERN_BITS = LONGEST + 64;
  localparam int SHIFTS = LONGEST + PATTERN_BITS;
  localparam int SEARCH = 64;

  logic              core_clk = 1'b0;
  logic              ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  bit                pattern [CHAINS][PATTERN_BITS];
  logic              observed [CHAINS][SHIFTS + 1];
  int                failures [CHAINS];
  bit                done [CHAINS];

  // Netlist under test in shift mode: scan_en and test_mode high, resets
  // released, other inputs low
  `include "scan_shift_dut.svh"

  // Both clocks at 10 ns, the ring clock 3 ns behind the core clock
  always #(PERIOD / 2) core_clk = ~core_clk;
  initial begin
    #(RING_PHASE);
    forever #(PERIOD / 2) ring_clk = ~ring_clk;
  end

  // Build one pattern a chain: 0110 1001, then a 32-bit LFSR seeded by the chain
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [31:0] state;
      state = 32'h1234_5678 ^ (32'(chain + 1) * 32'h9E37_79B9);
      for (int index = 0; index < PATTERN_BITS; index++) begin
        if (index < 8) begin
          pattern[chain][index] = 8'b1001_0110 >> index;
        end else begin
          pattern[chain][index] = state[0];
          state = state[0] ? (state >> 1) ^ 32'h8020_0003 : state >> 1;
        end
      end
    end
  end

  // A consistent delay and polarity for a failing chain's output, if any
  function automatic string explain(int chain);
    int first;
    first = LENGTH[chain] > SEARCH ? LENGTH[chain] - SEARCH : 1;
    for (int lag = first; lag <= LENGTH[chain] + SEARCH; lag++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit fits = 1'b1;
        for (int shift = lag; fits && shift <= SHIFTS && shift - lag < PATTERN_BITS; shift++) begin
          fits = observed[chain][shift] === (pattern[chain][shift - lag] ^ polarity[0]);
        end
        if (fits) begin
          return $sformatf("the output fits a chain of %0d flops, %s", lag, polarity ? "inverting" : "not inverting");
        end
      end
    end
    return $sformatf("the output fits no chain of %0d to %0d flops", first, LENGTH[chain] + SEARCH);
  endfunction

  // Shift every chain on its own clock
  // The input changes at the falling edge, and the output is read there too.
  // After shift s the last flop holds pattern bit s - LENGTH, inverted where
  // the chain holds an odd number of inversions.
  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    initial begin
      int checked;
      checked = 0;
      scan_in[chain] = pattern[chain][0];
      for (int shift = 1; shift <= SHIFTS; shift++) begin
        if (RING_DOMAIN[chain]) begin
          @(negedge ring_clk);
        end else begin
          @(negedge core_clk);
        end
        observed[chain][shift] = scan_out[chain];
        if (shift >= LENGTH[chain] && shift - LENGTH[chain] < PATTERN_BITS) begin
          logic expected;
          expected = pattern[chain][shift - LENGTH[chain]] ^ INVERT[chain];
          checked++;
          if (scan_out[chain] !== expected) begin
            if (failures[chain] < 4) begin
              $display("scan_shift: chain %0d shift %0d: scan_out %b, expected %b", chain, shift, scan_out[chain], expected);
            end
            failures[chain]++;
          end
        end
        scan_in[chain] = shift < PATTERN_BITS ? pattern[chain][shift] : 1'b0;
      end
      if (failures[chain] == 0 && checked == PATTERN_BITS) begin
        $display("scan_shift: chain %0d on %s: %0d flops, %s, %0d bits out after %0d shifts as shifted in: pass",
                 chain, RING_DOMAIN[chain] ? "ring_clk" : "core_clk", LENGTH[chain],
                 INVERT[chain] ? "inverting" : "not inverting", checked, LENGTH[chain]);
      end else begin
        $display("scan_shift: chain %0d on %s: %0d of %0d bits wrong, %s: FAIL",
                 chain, RING_DOMAIN[chain] ? "ring_clk" : "core_clk", failures[chain], checked, explain(chain));
        failures[chain] += checked == PATTERN_BITS ? 0 : 1;
      end
      done[chain] = 1'b1;
    end
  end

  // Summary
  initial begin
    int failed;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      wait (done[chain]);
      failed += failures[chain] != 0;
    end
    if (failed) begin
      $display("scan_shift: FAIL, %0d of %0d chains", failed, CHAINS);
      $error("scan shift failed");
    end else begin
      $display("scan_shift: PASS, %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
