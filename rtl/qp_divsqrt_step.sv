// One radix-2 SRT step with a carry-save residual, shared by divide and square root.
module qp_divsqrt_step (
  input  logic [31:0] residual_sum,       // 4 integer bits, 28 fraction bits
  input  logic [31:0] residual_carry,
  input  logic [31:0] partial,            // quotient or root so far, in fixed position
  input  logic [31:0] partial_minus,      // partial less one unit of the current digit
  input  logic [31:0] position,           // one-hot weight of the digit taken here, 0 in a divide
  input  logic        digit_up,           // digit of this step, selected by the step before
  input  logic        digit_down,
  input  logic        wide_up,            // the same digit, for the low term bits and the conversion
  input  logic        wide_down,
  output logic [31:0] residual_sum_next,
  output logic [31:0] residual_carry_next,
  output logic [31:0] partial_next,
  output logic [31:0] partial_minus_next,
  output logic        next_up,            // digit of the following step
  output logic        next_down
);

  logic [31:0] twice_sum;
  logic [31:0] twice_carry;
  logic [31:0] term_up;
  logic [31:0] term_down;
  logic [31:0] term;

  assign twice_sum = {residual_sum[30:0], 1'b0};
  assign twice_carry = {residual_carry[30:0], 1'b0};

  // RESIDUAL UPDATE
  // -(2 S q + q^2 2^-(j+1)), where S - 2^-(j+1) = 2 SM + 3 2^-(j+1); a divide
  // holds S = SM = d / 2 and a zero position, which leaves -q d
  assign term_up = ~({partial[30:0], 1'b0} | position);
  assign term_down = {partial_minus[30:0], 1'b0} | position | {position[30:0], 1'b0};

  // The top bits decide the next digits and take the digit from its own
  // register in the first step, where the low bits take a copy.
  always_comb begin
    if (digit_up) begin
      term[31:20] = term_up[31:20];
    end
    else if (digit_down) begin
      term[31:20] = term_down[31:20];
    end
    else begin
      term[31:20] = 12'd0;
    end
    if (wide_up) begin
      term[19:0] = term_up[19:0];
    end
    else if (wide_down) begin
      term[19:0] = term_down[19:0];
    end
    else begin
      term[19:0] = 20'd0;
    end
  end

  // the +1 that completes a negated term enters the free low bit of the carry
  assign residual_sum_next = twice_sum ^ twice_carry ^ term;
  assign residual_carry_next = {((twice_sum[30:0] & twice_carry[30:0]) | (term[30:0] & (twice_sum[30:0] | twice_carry[30:0]))), digit_up};

  // NEXT DIGIT FOR EACH DIGIT OF THIS STEP
  // The next estimate is the new residual doubled and cut to one fraction bit:
  // +1 from 0 up, 0 at -1/2, -1 below. It is formed for all three digits of
  // this step while that digit is still being selected, so the step's own
  // select only picks one of three ready answers.
  logic [2:0] candidate_up;
  logic [2:0] candidate_down;

  always_comb begin
    logic [5:0] slice;
    logic [4:0] slice_sum;
    logic [4:0] slice_carry;
    logic [4:0] propagate;
    logic [4:0] generate_bits;
    logic       carry_into_sign;
    logic       negative;
    logic       minus_half;
    for (int c = 0; c < 3; c++) begin
      slice = (c == 0) ? term_up[30:25] : ((c == 1) ? term_down[30:25] : 6'd0);
      slice_sum = twice_sum[30:26] ^ twice_carry[30:26] ^ slice[5:1];
      slice_carry = (twice_sum[29:25] & twice_carry[29:25]) | (slice[4:0] & (twice_sum[29:25] | twice_carry[29:25]));
      propagate = slice_sum ^ slice_carry;
      generate_bits = slice_sum & slice_carry;
      carry_into_sign = generate_bits[3] | (propagate[3] & generate_bits[2]) | (propagate[3] & propagate[2] & generate_bits[1])
                      | (propagate[3] & propagate[2] & propagate[1] & generate_bits[0]);
      negative = propagate[4] ^ carry_into_sign;

      // two values add to all ones exactly when they are complements
      minus_half = (propagate == 5'b11111);
      candidate_up[c] = ~negative;
      candidate_down[c] = negative & ~minus_half;
    end
  end

  always_comb begin
    if (digit_up) begin
      next_up = candidate_up[0];
      next_down = candidate_down[0];
    end
    else if (digit_down) begin
      next_up = candidate_up[1];
      next_down = candidate_down[1];
    end
    else begin
      next_up = candidate_up[2];
      next_down = candidate_down[2];
    end
  end

  // ON-THE-FLY CONVERSION
  // The conversion is off the digit loop, so all of it takes the copy of the digit.
  always_comb begin
    if (wide_up) begin
      partial_next = partial | position;
      partial_minus_next = partial;
    end
    else if (wide_down) begin
      partial_next = partial_minus | position;
      partial_minus_next = partial_minus;
    end
    else begin
      partial_next = partial;
      partial_minus_next = partial_minus | position;
    end
  end

endmodule
