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
  logic signed [9:0] quotient_field;
  logic signed [9:0] quotient_field_less;
  logic [31:0] initial_position;

  assign a_smaller = (mantissa_a < mantissa_b);

  // both exponents are formed ahead of the mantissa compare
  assign quotient_field = 10'(field_a) - 10'(field_b) + 10'sd127;
  assign quotient_field_less = 10'(field_a) - 10'(field_b) + 10'sd126;

  // an odd unbiased exponent (even field) takes m / 2
  assign odd_exponent = ~field_a[0];

  always_comb begin
    if (root_op) begin
      initial_residual = odd_exponent ? {4'hF, mantissa_a, 4'd0} : {4'hF, 1'b0, mantissa_a, 3'd0};
      initial_partial = 32'h10000000;
      initial_partial_minus = 32'd0;
      initial_position = 32'h08000000;
      initial_field = 10'((11'(field_a) + 11'd127) >> 1);
    end
    else begin
      initial_residual = a_smaller ? {4'd0, mantissa_a, 4'd0} : {5'd0, mantissa_a, 3'd0};
      initial_partial = {5'd0, mantissa_b, 3'd0};
      initial_partial_minus = {5'd0, mantissa_b, 3'd0};
      initial_position = 32'd0;
      initial_field = a_smaller ? quotient_field_less : quotient_field;
    end
  end

  // FIRST DIGIT
  // The initial residual has no carry part, so its estimate is its own top
  // bits. Every later digit is selected one step ahead inside the steps.
  logic [4:0] initial_estimate;
  logic       initial_up;
  logic       initial_down;

  assign initial_estimate = initial_residual[30:26];
  assign initial_up = ~initial_estimate[4];
  assign initial_down = initial_estimate[4] & (initial_estimate != 5'b11111);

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
  // A divide holds half the divisor in both partial roots with no position
  // bit, so the square root's terms reduce to the divisor and the steps need
  // no mode select. Its quotient is converted from each cycle's three digits
  // in the cycle after, the last three only in the rounding cycle.
  logic        root;
  logic [31:0] residual_sum;
  logic [31:0] residual_carry;
  logic [31:0] partial;
  logic [31:0] partial_minus;
  logic [31:0] position;
  logic [23:0] quotient;
  logic [23:0] quotient_minus;           // quotient less one
  logic [2:0]  chunk_up;
  logic [2:0]  chunk_down;
  logic [26:0] chunk_quotient;
  logic [26:0] chunk_quotient_minus;
  logic        result_sign;
  logic signed [9:0] result_field;
  logic        result_special;
  logic        result_special_sign;
  logic [1:0]  result_special_kind;      // 0 zero, 2 infinity, 3 quiet NaN
  logic [31:0] step_sum [STEPS+1];
  logic [31:0] step_carry [STEPS+1];
  logic [31:0] step_partial [STEPS+1];
  logic [31:0] step_partial_minus [STEPS+1];
  logic        step_up [STEPS+1];
  logic        step_down [STEPS+1];
  logic        first_up;
  logic        first_down;
  logic        first_up_wide;            // the same digit for the low bits
  localparam int GROUPS = 12;
  logic [GROUPS-1:0] advance;            // running, one copy for each register group
  logic        first_down_wide;

  assign step_sum[0] = residual_sum;
  assign step_carry[0] = residual_carry;
  assign step_partial[0] = partial;
  assign step_partial_minus[0] = partial_minus;
  assign step_up[0] = first_up;
  assign step_down[0] = first_down;

  // The first digit comes from two registers, one for the top bits and the
  // next select and one for the low bits.
  logic        wide_up [STEPS];
  logic        wide_down [STEPS];

  assign wide_up[0] = first_up_wide;
  assign wide_down[0] = first_down_wide;
  for (genvar s = 1; s < STEPS; s++) begin : g_wide
    assign wide_up[s] = step_up[s];
    assign wide_down[s] = step_down[s];
  end

  genvar step;
  for (step = 0; step < STEPS; step++) begin : g_step
    qp_divsqrt_step u_step (
      .residual_sum        (step_sum[step]),
      .residual_carry      (step_carry[step]),
      .partial             (step_partial[step]),
      .partial_minus       (step_partial_minus[step]),
      .position            (position >> step),
      .digit_up            (step_up[step]),
      .digit_down          (step_down[step]),
      .wide_up             (wide_up[step]),
      .wide_down           (wide_down[step]),
      .residual_sum_next   (step_sum[step+1]),
      .residual_carry_next (step_carry[step+1]),
      .partial_next        (step_partial[step+1]),
      .partial_minus_next  (step_partial_minus[step+1]),
      .next_up             (step_up[step+1]),
      .next_down           (step_down[step+1])
    );
  end

  // QUOTIENT CONVERSION
  // Three digits form a value from -7 to 7 that is appended to the quotient,
  // or to the quotient less one when it is negative.
  logic signed [4:0] chunk_value;
  logic [2:0]        chunk_low;
  logic [2:0]        chunk_low_minus;

  assign chunk_value = 5'sd4 * $signed({4'd0, chunk_up[2]}) - 5'sd4 * $signed({4'd0, chunk_down[2]})
                     + 5'sd2 * $signed({4'd0, chunk_up[1]}) - 5'sd2 * $signed({4'd0, chunk_down[1]})
                     + $signed({4'd0, chunk_up[0]}) - $signed({4'd0, chunk_down[0]});
  assign chunk_low = chunk_value[2:0];
  assign chunk_low_minus = chunk_value[2:0] - 3'd1;
  assign chunk_quotient = {(chunk_value[4] ? quotient_minus : quotient), chunk_low};
  assign chunk_quotient_minus = {((chunk_value < 5'sd1) ? quotient_minus : quotient), chunk_low_minus};

  // The recurrence registers take the step outputs while running and the
  // initial values otherwise, so they need no enable. Each group of about 16
  // bits has its own copy of the running flag to keep the select fanout low.
  // What the registers take in the rounding cycle is never used, so there each
  // copy follows its own bit of the residual and synthesis keeps the copies
  // apart.
  logic [GROUPS-1:0] advance_next;

  assign advance_next = {GROUPS{(start & ~busy) | (running & (cycle != LAST_CYCLE))}}
                      | ({GROUPS{running & (cycle == LAST_CYCLE)}} & residual_sum[GROUPS-1:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      advance <= '0;
    end
    else begin
      advance <= advance_next;
    end
  end

  always_ff @(posedge clk) begin
    residual_sum[31:16] <= advance[0] ? step_sum[STEPS][31:16] : initial_residual[31:16];
    residual_sum[15:0] <= advance[1] ? step_sum[STEPS][15:0] : initial_residual[15:0];
    residual_carry[31:16] <= advance[2] ? step_carry[STEPS][31:16] : 16'd0;
    residual_carry[15:0] <= advance[3] ? step_carry[STEPS][15:0] : 16'd0;
    partial[31:16] <= advance[4] ? step_partial[STEPS][31:16] : initial_partial[31:16];
    partial[15:0] <= advance[5] ? step_partial[STEPS][15:0] : initial_partial[15:0];
    partial_minus[31:16] <= advance[6] ? step_partial_minus[STEPS][31:16] : initial_partial_minus[31:16];
    partial_minus[15:0] <= advance[7] ? step_partial_minus[STEPS][15:0] : initial_partial_minus[15:0];
    position <= advance[8] ? (position >> STEPS) : initial_position;
    quotient <= advance[9] ? chunk_quotient[23:0] : 24'd0;
    quotient_minus <= advance[10] ? chunk_quotient_minus[23:0] : 24'hFFFFFF;
    chunk_up <= advance[11] ? {wide_up[0], step_up[1], step_up[2]} : 3'd0;
    chunk_down <= advance[11] ? {wide_down[0], step_down[1], step_down[2]} : 3'd0;
    first_up <= advance[11] ? step_up[STEPS] : initial_up;
    first_down <= advance[11] ? step_down[STEPS] : initial_down;
    first_up_wide <= (start & ~busy) ? initial_up : step_up[STEPS];
    first_down_wide <= (start & ~busy) ? initial_down : step_down[STEPS];
  end

  always_ff @(posedge clk) begin
    if (start & ~busy) begin
      root <= root_op;
      result_sign <= sign;
      result_field <= initial_field;
      result_special <= special;
      result_special_sign <= special_value[31];
      result_special_kind <= {special_value[30], special_value[22]};
    end
  end

  // RESIDUAL SIGN
  // A negative residual means the result is partial_minus, or the quotient
  // less one unit in its last digit. Both are rounded and packed while the
  // sign is resolved.
  logic [31:0] residual;
  logic        negative;
  logic [31:0] packed_result [2];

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

  // ROUND AND PACK
  // A scaled quotient is at most 2 - 2^-23 and a root below 2 - 2^-24, so
  // rounding never carries out of the mantissa.
  // An exact quotient or root has at most 24 significant bits, so a set round
  // bit always has ones below it and never marks a tie. The remainder is
  // therefore not needed for the sticky bit.
  logic        flush;
  logic        overflow;
  logic [22:0] quotient_plus_one;
  logic [22:0] partial_plus_one;
  logic [22:0] partial_minus_plus_one;
  logic [3:0]  from_minus [2];            // one copy for each quarter of the mantissa
  logic [3:0]  round_bit [2];

  assign flush = (result_field < 10'sd1);
  assign overflow = (result_field > 10'sd254);

  // The last chunk picks the rounded mantissa of a divide from q - 1, q and
  // q + 1, because quotient_minus + 1 is the quotient. The increments run on
  // registers, beside the chunk decode, as prefix trees so that a root's
  // rounding is no longer than a divide's.
  qp_prefix_adder #(
    .WIDTH (23)
  ) u_quotient_increment (
    .x              (quotient[22:0]),
    .y              (23'd0),
    .sum            (),
    .sum_plus_one   (quotient_plus_one),
    .carry          (),
    .carry_plus_one ()
  );

  qp_prefix_adder #(
    .WIDTH (23)
  ) u_partial_increment (
    .x              (partial[26:4]),
    .y              (23'd0),
    .sum            (),
    .sum_plus_one   (partial_plus_one),
    .carry          (),
    .carry_plus_one ()
  );

  qp_prefix_adder #(
    .WIDTH (23)
  ) u_partial_minus_increment (
    .x              (partial_minus[26:4]),
    .y              (23'd0),
    .sum            (),
    .sum_plus_one   (partial_minus_plus_one),
    .carry          (),
    .carry_plus_one ()
  );

  // The last chunk is decoded once for each quarter of the mantissa, from
  // copies of the chunk registers, so no select fans out to all 23 bits.
  // The copies matter only in the rounding cycle, so outside the recurrence
  // each takes its own residual bits and synthesis keeps them apart. Bits 2:0
  // of the initial residual are always zero, so the copies start at bit 3.
  logic [2:0]  round_up [4];
  logic [2:0]  round_down [4];

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      round_up[j] <= advance[11] ? {wide_up[0], step_up[1], step_up[2]} : initial_residual[3+3*j +: 3];
      round_down[j] <= advance[11] ? {wide_down[0], step_down[1], step_down[2]} : initial_residual[15+3*j +: 3];
    end
  end

  for (genvar j = 0; j < 4; j++) begin : g_chunk
    logic signed [4:0] value;
    logic [2:0]        value_less_one;

    assign value = 5'sd4 * $signed({4'd0, round_up[j][2]}) - 5'sd4 * $signed({4'd0, round_down[j][2]})
                 + 5'sd2 * $signed({4'd0, round_up[j][1]}) - 5'sd2 * $signed({4'd0, round_down[j][1]})
                 + $signed({4'd0, round_up[j][0]}) - $signed({4'd0, round_down[j][0]});
    assign value_less_one = value[2:0] - 3'd1;
    assign from_minus[0][j] = value[4];
    assign round_bit[0][j] = value[2];
    assign from_minus[1][j] = (value < 5'sd1);
    assign round_bit[1][j] = value_less_one[2];
  end

  for (genvar k = 0; k < 2; k++) begin : g_round
    logic [22:0] divide_mantissa;
    logic [22:0] root_mantissa;
    logic [22:0] mantissa;

    always_comb begin
      for (int i = 0; i < 23; i++) begin
        if (from_minus[k][i/6]) begin
          divide_mantissa[i] = round_bit[k][i/6] ? quotient[i] : quotient_minus[i];
        end
        else begin
          divide_mantissa[i] = round_bit[k][i/6] ? quotient_plus_one[i] : quotient[i];
        end
      end
    end

    if (k == 0) begin : g_partial
      assign root_mantissa = partial[3] ? partial_plus_one : partial[26:4];
    end
    else begin : g_partial_minus
      assign root_mantissa = partial_minus[3] ? partial_minus_plus_one : partial_minus[26:4];
    end

    assign mantissa = root ? root_mantissa : divide_mantissa;

    always_comb begin
      if (result_special) begin
        packed_result[k] = {result_special_sign, {8{result_special_kind[1]}}, result_special_kind[0], 22'd0};
      end
      else if (flush) begin
        packed_result[k] = {result_sign, 31'd0};
      end
      else if (overflow) begin
        packed_result[k] = {result_sign, 31'h7F800000};
      end
      else begin
        packed_result[k] = {result_sign, result_field[7:0], mantissa};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (finishing) begin
      result <= negative ? packed_result[1] : packed_result[0];
    end
  end

endmodule
