// One radix-2 SRT step with a carry-save residual, shared by divide and square root.
module qp_divsqrt_step (
  input  logic        root,               // square root when set, divide otherwise
  input  logic [31:0] residual_sum,       // 4 integer bits, 28 fraction bits
  input  logic [31:0] residual_carry,
  input  logic [31:0] partial,            // quotient or root so far, in fixed position
  input  logic [31:0] partial_minus,      // partial less one unit of the current digit
  input  logic [31:0] position,           // one-hot weight of the digit taken here
  input  logic [31:0] divisor,
  output logic [31:0] residual_sum_next,
  output logic [31:0] residual_carry_next,
  output logic [31:0] partial_next,
  output logic [31:0] partial_minus_next
);

  logic [31:0] twice_sum;
  logic [31:0] twice_carry;
  logic [4:0]  estimate;
  logic        digit_up;
  logic        digit_zero;
  logic        digit_down;
  logic [31:0] term;

  assign twice_sum = {residual_sum[30:0], 1'b0};
  assign twice_carry = {residual_carry[30:0], 1'b0};

  // DIGIT SELECTION
  // The estimate is 2w cut to one fraction bit: +1 from 0 up, 0 at -1/2, -1 below.
  assign estimate = twice_sum[31:27] + twice_carry[31:27];
  assign digit_zero = (estimate == 5'b11111);
  assign digit_up = ~estimate[4];
  assign digit_down = estimate[4] & ~digit_zero;

  // RESIDUAL UPDATE
  // divide: -q d, square root: -(2 S q + q^2 2^-(j+1)), where S - 2^-(j+1) = 2 SM + 3 2^-(j+1)
  always_comb begin
    if (digit_up) begin
      term = root ? ~({partial[30:0], 1'b0} | position) : ~divisor;
    end
    else if (digit_down) begin
      term = root ? ({partial_minus[30:0], 1'b0} | position | {position[30:0], 1'b0}) : divisor;
    end
    else begin
      term = 32'd0;
    end
  end

  // the +1 that completes a negated term enters the free low bit of the carry
  assign residual_sum_next = twice_sum ^ twice_carry ^ term;
  assign residual_carry_next = {((twice_sum[30:0] & twice_carry[30:0]) | (term[30:0] & (twice_sum[30:0] | twice_carry[30:0]))), digit_up};

  // ON-THE-FLY CONVERSION
  always_comb begin
    if (digit_up) begin
      partial_next = partial | position;
      partial_minus_next = partial;
    end
    else if (digit_down) begin
      partial_next = partial_minus | position;
      partial_minus_next = partial_minus;
    end
    else begin
      partial_next = partial;
      partial_minus_next = partial_minus | position;
    end
  end

endmodule
