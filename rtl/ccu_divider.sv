// Gap reciprocal divider

module ccu_divider
  import ccu_pkg::*;
(
  input  logic                core_clk,
  input  logic [RATE_W-1:0]   divisor,
  input  logic [RATE_W+1:0]   triple,
  output logic [GAP_W-1:0]    quotient
);

  localparam int REM_W  = RATE_W;
  localparam int WIDE_W = RATE_W + 2;

  typedef struct packed {
    logic [REM_W-1:0]  remainder;
    logic [RATE_W-1:0] divisor;
    logic [WIDE_W-1:0] triple;
  } state_t;

  logic [12:0]       first_remainder;
  logic              first_bit;
  logic [3:0]        first_remainder_low;
  logic [3:0]        second_remainder;
  logic [RATE_W-1:0] second_divisor;
  logic [WIDE_W-1:0] second_triple;
  state_t            second_state;
  logic [7:0]        third_remainder;
  logic [RATE_W-1:0] third_divisor;
  logic [WIDE_W-1:0] third_triple;
  state_t            third_state;
  state_t            last_state;
  logic              first_digits;
  logic [4:0]        second_digits;
  logic [8:0]        third_digits;
  logic [REM_W+3:0]  second_result;
  logic [REM_W+3:0]  third_result;
  logic [REM_W+3:0]  last_result;

  // One radix-4 step: compare four times the remainder plus the next two
  // dividend bits (both 1) against one, two and three times the divisor.
  function automatic logic [REM_W+1:0] radix4_step(logic [REM_W-1:0] remainder,
                                                   logic [RATE_W-1:0] single,
                                                   logic [WIDE_W-1:0] thrice);
    logic [WIDE_W-1:0] shifted;
    logic [WIDE_W:0]   less_one;
    logic [WIDE_W:0]   less_two;
    logic [WIDE_W:0]   less_three;
    shifted    = {remainder, 2'b11};
    less_three = {1'b0, shifted} - {1'b0, thrice};
    less_two   = {1'b0, shifted} - {2'b0, single, 1'b0};
    less_one   = {1'b0, shifted} - {3'b0, single};
    if (!less_three[WIDE_W]) begin
      return {2'd3, less_three[REM_W-1:0]};
    end else if (!less_two[WIDE_W]) begin
      return {2'd2, less_two[REM_W-1:0]};
    end else if (!less_one[WIDE_W]) begin
      return {2'd1, less_one[REM_W-1:0]};
    end
    return {2'd0, shifted[REM_W-1:0]};
  endfunction

  // Two radix-4 steps: four quotient bits and the new remainder
  function automatic logic [REM_W+3:0] two_steps(state_t current);
    logic [REM_W+1:0] upper;
    logic [REM_W+1:0] lower;
    upper = radix4_step(current.remainder, current.divisor, current.triple);
    lower = radix4_step(upper[REM_W-1:0], current.divisor, current.triple);
    return {upper[REM_W+1:REM_W], lower[REM_W+1:REM_W], lower[REM_W-1:0]};
  endfunction

  // Divide the first bit
  // The divisor lies between 8 and 4095, so the three top bits of 65535 never
  // divide and the quotient has 13 bits. The caller supplies three times the
  // divisor beside it.
  assign first_remainder = 13'd15 - {1'b0, divisor};
  assign first_bit       = !first_remainder[12];
  assign first_remainder_low = first_bit ? first_remainder[3:0] : 4'd15;

  always_ff @(posedge core_clk) begin
    second_remainder <= first_remainder_low;
    second_divisor   <= divisor;
    second_triple    <= triple;
    first_digits     <= first_bit;
  end

  assign second_state = '{remainder: {8'b0, second_remainder}, divisor: second_divisor, triple: second_triple};

  // Quotient bits 11 to 8
  // The remainder stays below 16 after the first bit and below 256 after the
  // next four, which narrows the early compares.
  assign second_result = two_steps(second_state);

  always_ff @(posedge core_clk) begin
    third_remainder <= second_result[7:0];
    third_divisor   <= second_divisor;
    third_triple    <= second_triple;
    second_digits   <= {first_digits, second_result[REM_W+3:REM_W]};
  end

  assign third_state = '{remainder: {4'b0, third_remainder}, divisor: third_divisor, triple: third_triple};

  // Quotient bits 7 to 4
  assign third_result = two_steps(third_state);

  always_ff @(posedge core_clk) begin
    last_state.remainder <= third_result[REM_W-1:0];
    last_state.divisor   <= third_state.divisor;
    last_state.triple    <= third_state.triple;
    third_digits         <= {second_digits, third_result[REM_W+3:REM_W]};
  end

  // Quotient bits 3 to 0 into the output register
  assign last_result = two_steps(last_state);

  always_ff @(posedge core_clk) begin
    quotient <= {third_digits, last_result[REM_W+3:REM_W]};
  end

endmodule
