// FP32 divide, reciprocal and square root by a radix-2 SRT recurrence, three digits a cycle.
module qp_divsqrt (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [1:0]  op,                 // 0 a / b, 1 1 / b, 2 square root of a
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic        busy,
  output logic        done,
  output logic [31:0] result
);

  // Latency is exactly 11 cycles: start in cycle 0 loads the operands, cycles
  // 1 to 9 take 27 digits, cycle 10 resolves the residual and rounds, and done
  // and result follow in cycle 11. A start while busy is ignored.

  localparam int STEPS = 3;
  localparam logic [3:0] LAST_CYCLE = 4'd9;

  // OPERAND DECODE
  logic        root_op;
  logic        reciprocal_op;
  logic [7:0]  field_a;
  logic [7:0]  field_b;
  logic [23:0] mantissa_a;
  logic [23:0] mantissa_b;
  logic        zero_a;
  logic        zero_b;
  logic        inf_a;
  logic        inf_b;
  logic        nan_a;
  logic        nan_b;
  logic        sign;

  assign root_op = op[1];
  assign reciprocal_op = ~op[1] & op[0];

  // the reciprocal divides 1.0 by b
  assign field_a = reciprocal_op ? 8'd127 : a[30:23];
  assign mantissa_a = reciprocal_op ? 24'h800000 : {1'b1, a[22:0]};
  assign field_b = b[30:23];
  assign mantissa_b = {1'b1, b[22:0]};
  assign zero_a = (field_a == 8'd0);
  assign zero_b = (field_b == 8'd0);
  assign inf_a = (field_a == 8'hFF) & (a[22:0] == 23'd0) & ~reciprocal_op;
  assign inf_b = (field_b == 8'hFF) & (b[22:0] == 23'd0);
  assign nan_a = (field_a == 8'hFF) & (a[22:0] != 23'd0) & ~reciprocal_op;
  assign nan_b = (field_b == 8'hFF) & (b[22:0] != 23'd0);
  assign sign = root_op ? a[31] : ((a[31] & ~reciprocal_op) ^ b[31]);

  // SPECIAL RESULTS
  logic        special;
  logic [31:0] special_value;

  always_comb begin
    special = 1'b1;
    special_value = 32'h7FC00000;
    if (root_op) begin
      if (nan_a) begin
        special_value = 32'h7FC00000;
      end
      else if (zero_a) begin
        special_value = {sign, 31'd0};
      end
      else if (a[31]) begin
        special_value = 32'h7FC00000;
      end
      else if (inf_a) begin
        special_value = 32'h7F800000;
      end
      else begin
        special = 1'b0;
      end
    end
    else begin
      if (nan_a | nan_b | (zero_a & zero_b) | (inf_a & inf_b)) begin
        special_value = 32'h7FC00000;
      end
      else if (inf_a | zero_b) begin
        special_value = {sign, 31'h7F800000};
      end
      else if (zero_a | inf_b) begin
        special_value = {sign, 31'd0};
      end
      else begin
        special = 1'b0;
      end
    end
  end

  // INITIAL RESIDUAL
  // Divide: a is doubled when its mantissa is the smaller, so q = a / 2b lies
  // in [1/2, 1) and the residual starts at a / 2. Square root: the radicand is
  // m / 4 or m / 2 by the parity of the exponent, the root starts at 1 and the
  // residual at x - 1. Both use 28 fraction bits.
  logic        a_smaller;
  logic        odd_exponent;
  logic [31:0] initial_residual;
  logic [31:0] initial_partial;
  logic [31:0] initial_partial_minus;
  logic signed [9:0] initial_field;

  assign a_smaller = (mantissa_a < mantissa_b);

  // an odd unbiased exponent (even field) takes m / 2
  assign odd_exponent = ~field_a[0];

  always_comb begin
    if (root_op) begin
      initial_residual = odd_exponent ? {4'hF, mantissa_a, 4'd0} : {4'hF, 1'b0, mantissa_a, 3'd0};
      initial_partial = 32'h10000000;
      initial_partial_minus = 32'd0;
      initial_field = 10'((11'(field_a) + 11'd127) >> 1);
    end
    else begin
      initial_residual = a_smaller ? {4'd0, mantissa_a, 4'd0} : {5'd0, mantissa_a, 3'd0};
      initial_partial = 32'd0;
      initial_partial_minus = 32'hF0000000;
      initial_field = 10'(field_a) - 10'(field_b) + 10'sd127 - 10'(a_smaller);
    end
  end

  // CONTROL
  logic       running;
  logic [3:0] cycle;
  logic       finishing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      cycle <= 4'd0;
      finishing <= 1'b0;
      done <= 1'b0;
    end
    else begin
      done <= finishing;
      finishing <= running & (cycle == LAST_CYCLE);
      if (start & ~busy) begin
        running <= 1'b1;
        cycle <= 4'd1;
      end
      else if (running) begin
        if (cycle == LAST_CYCLE) begin
          running <= 1'b0;
        end
        cycle <= cycle + 4'd1;
      end
    end
  end

  assign busy = running | finishing;

  // RECURRENCE
  logic        root;
  logic [31:0] residual_sum;
  logic [31:0] residual_carry;
  logic [31:0] partial;
  logic [31:0] partial_minus;
  logic [31:0] position;
  logic [31:0] divisor;
  logic        result_sign;
  logic signed [9:0] result_field;
  logic        result_special;
  logic [31:0] result_special_value;
  logic [31:0] step_sum [STEPS+1];
  logic [31:0] step_carry [STEPS+1];
  logic [31:0] step_partial [STEPS+1];
  logic [31:0] step_partial_minus [STEPS+1];

  assign step_sum[0] = residual_sum;
  assign step_carry[0] = residual_carry;
  assign step_partial[0] = partial;
  assign step_partial_minus[0] = partial_minus;

  for (genvar s = 0; s < STEPS; s++) begin : g_step
    qp_divsqrt_step u_step (
      .root                (root),
      .residual_sum        (step_sum[s]),
      .residual_carry      (step_carry[s]),
      .partial             (step_partial[s]),
      .partial_minus       (step_partial_minus[s]),
      .position            (position >> s),
      .divisor             (divisor),
      .residual_sum_next   (step_sum[s+1]),
      .residual_carry_next (step_carry[s+1]),
      .partial_next        (step_partial[s+1]),
      .partial_minus_next  (step_partial_minus[s+1])
    );
  end

  always_ff @(posedge clk) begin
    if (start & ~busy) begin
      root <= root_op;
      residual_sum <= initial_residual;
      residual_carry <= 32'd0;
      partial <= initial_partial;
      partial_minus <= initial_partial_minus;
      position <= 32'h08000000;
      divisor <= {4'd0, mantissa_b, 4'd0};
      result_sign <= sign;
      result_field <= initial_field;
      result_special <= special;
      result_special_value <= special_value;
    end
    else if (running) begin
      residual_sum <= step_sum[STEPS];
      residual_carry <= step_carry[STEPS];
      partial <= step_partial[STEPS];
      partial_minus <= step_partial_minus[STEPS];
      position <= position >> STEPS;
    end
  end

  // RESIDUAL SIGN
  // A negative residual means the result is partial_minus.
  logic [31:0] residual;
  logic        negative;
  logic [31:0] truncated;

  qp_prefix_adder #(
    .WIDTH (32)
  ) u_residual (
    .x              (residual_sum),
    .y              (residual_carry),
    .sum            (residual),
    .sum_plus_one   (),
    .carry          (),
    .carry_plus_one ()
  );

  assign negative = residual[31];
  assign truncated = negative ? partial_minus : partial;

  // ROUND AND PACK
  // A scaled quotient is at most 2 - 2^-23 and a root below 2 - 2^-24, so
  // rounding never carries out of the mantissa.
  logic [23:0] mantissa;
  logic [22:0] mantissa_plus_one;
  logic        round_up;
  logic        flush;
  logic        overflow;
  logic [31:0] packed_result;

  assign mantissa = truncated[27:4];
  assign mantissa_plus_one = mantissa[22:0] + 23'd1;

  // An exact quotient or root has at most 24 significant bits, so a set round
  // bit always has ones below it and never marks a tie. The remainder is
  // therefore not needed for the sticky bit.
  assign round_up = truncated[3];
  assign flush = (result_field < 10'sd1);
  assign overflow = (result_field > 10'sd254);

  always_comb begin
    if (result_special) begin
      packed_result = result_special_value;
    end
    else if (flush) begin
      packed_result = {result_sign, 31'd0};
    end
    else if (overflow) begin
      packed_result = {result_sign, 31'h7F800000};
    end
    else if (round_up) begin
      packed_result = {result_sign, result_field[7:0], mantissa_plus_one};
    end
    else begin
      packed_result = {result_sign, result_field[7:0], mantissa[22:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (finishing) begin
      result <= packed_result;
    end
  end

endmodule
