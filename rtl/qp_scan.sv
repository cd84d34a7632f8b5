// Constraint scan keeping the most violated slack or the smallest multiplier ratio.
module qp_scan (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        \begin ,            // clears the search
  input  logic        mode,               // 0 slack below -threshold, 1 smallest u / r over r > 0
  input  logic [31:0] threshold,
  input  logic        in_valid,
  input  logic [6:0]  in_index,
  input  logic [31:0] in_a,               // slack, or u
  input  logic [31:0] in_b,               // r
  input  logic        finish,
  output logic        done,
  output logic        found,
  output logic [6:0]  index,
  output logic        nan
);

  // A slack s is ranked as the ratio s / 1, so both modes share one exact
  // compare of u1 r2 against u2 r1. Each ratio is scaled into [1, 2) by
  // doubling u when its mantissa is the smaller, so two ratios with different
  // exponents are ordered by the exponents and equal exponents by the
  // products. Infinity ranks as 2^128 and subnormals as zero.
  //
  // The compare with the best and the update of the best close in one cycle,
  // so the r operands are recoded for the Booth trees before that stage.
  //
  // mode and threshold are read with each entry and must hold from begin to
  // the last entry. An entry may share its cycle with begin or finish. A NaN
  // slack, a NaN r, or a NaN u beside an r above zero sets nan and is never
  // kept.

  // STAGE A: CLASSIFY AND SCALE
  logic [31:0] ratio_b;
  logic [7:0]  field_u;
  logic [7:0]  field_r;
  logic        zero_u;
  logic        zero_r;
  logic        nan_u;
  logic        nan_r;
  logic        zero_t;
  logic        positive_r;
  logic [30:0] magnitude_u;
  logic [30:0] magnitude_limit;
  logic        negative_u;
  logic        negative_limit;
  logic        below_limit;
  logic [23:0] mantissa_u;
  logic [23:0] mantissa_r;
  logic        u_smaller;
  logic        counts;

  assign ratio_b = mode ? in_b : 32'h3F800000;
  assign field_u = in_a[30:23];
  assign field_r = ratio_b[30:23];
  assign zero_u = (field_u == 8'd0);
  assign zero_r = (field_r == 8'd0);
  assign nan_u = (field_u == 8'hFF) & (in_a[22:0] != 23'd0);
  assign nan_r = (field_r == 8'hFF) & (ratio_b[22:0] != 23'd0);
  assign zero_t = (threshold[30:23] == 8'd0);
  assign positive_r = ~ratio_b[31] & ~zero_r & ~nan_r;

  // slack below -threshold, with subnormals read as zero and zeros unsigned
  assign magnitude_u = zero_u ? 31'd0 : in_a[30:0];
  assign magnitude_limit = zero_t ? 31'd0 : threshold[30:0];
  assign negative_u = in_a[31] & ~zero_u;
  assign negative_limit = ~threshold[31] & ~zero_t;

  always_comb begin
    if (nan_u | ((threshold[30:23] == 8'hFF) & (threshold[22:0] != 23'd0))) begin
      below_limit = 1'b0;
    end
    else if (negative_u != negative_limit) begin
      below_limit = negative_u;
    end
    else if (negative_u) begin
      below_limit = (magnitude_u > magnitude_limit);
    end
    else begin
      below_limit = (magnitude_u < magnitude_limit);
    end
  end

  assign mantissa_u = {1'b1, in_a[22:0]};
  assign mantissa_r = {1'b1, ratio_b[22:0]};
  assign u_smaller = (mantissa_u < mantissa_r);
  assign counts = mode ? positive_r : below_limit;

  logic [12:0] digit_one;
  logic [12:0] digit_two;
  logic [12:0] digit_negative;

  qp_booth_recode u_recode (
    .y        (mantissa_r),
    .one      (digit_one),
    .two      (digit_two),
    .negative (digit_negative)
  );

  logic        entry1_valid;
  logic        entry1_begin;
  logic        entry1_finish;
  logic [6:0]  entry1_index;
  logic [24:0] entry1_u;                  // scaled u mantissa
  logic [12:0] entry1_r_one;              // recoded r mantissa
  logic [12:0] entry1_r_two;
  logic [12:0] entry1_r_negative;
  logic signed [9:0] entry1_exponent;     // exponent of the scaled ratio
  logic        entry1_negative;
  logic        entry1_zero;
  logic        entry1_eligible;
  logic        entry1_nan;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry1_valid <= 1'b0;
      entry1_begin <= 1'b0;
      entry1_finish <= 1'b0;
    end
    else begin
      entry1_valid <= in_valid;
      entry1_begin <= \begin ;
      entry1_finish <= finish;
    end
  end

  always_ff @(posedge clk) begin
    entry1_index <= in_index;
    entry1_u <= u_smaller ? {mantissa_u, 1'b0} : {1'b0, mantissa_u};
    entry1_r_one <= digit_one;
    entry1_r_two <= digit_two;
    entry1_r_negative <= digit_negative;
    entry1_exponent <= 10'(field_u) - 10'(field_r) - 10'(u_smaller);
    entry1_negative <= negative_u;
    entry1_zero <= zero_u;
    entry1_eligible <= counts & ~nan_u;
    entry1_nan <= nan_r | (positive_r & nan_u);
  end

  // STAGE B: COMPARE WITH THE BEST AND UPDATE IT
  logic [24:0] best_u;
  logic [12:0] best_r_one;
  logic [12:0] best_r_two;
  logic [12:0] best_r_negative;
  logic signed [9:0] best_exponent;
  logic        best_negative;
  logic        best_zero;
  logic        best_found;
  logic [6:0]  best_index;
  logic        seen_nan;

  logic [50:0] new_sum;
  logic [50:0] new_carry;
  logic [50:0] old_sum;
  logic [50:0] old_carry;
  logic [50:0] partial_sum;
  logic [50:0] partial_carry;
  logic [50:0] difference_sum;
  logic [50:0] difference_carry;
  logic [50:0] difference;

  // u_new r_best and u_best r_new, whose fixed row offsets cancel in the difference
  qp_mul24 #(
    .X_WIDTH       (25),
    .WIDTH         (51),
    .REMOVE_OFFSET (1'b0)
  ) u_new_product (
    .x        (entry1_u),
    .one      (best_r_one),
    .two      (best_r_two),
    .negative (best_r_negative),
    .sum      (new_sum),
    .carry    (new_carry)
  );

  qp_mul24 #(
    .X_WIDTH       (25),
    .WIDTH         (51),
    .REMOVE_OFFSET (1'b0)
  ) u_best_product (
    .x        (best_u),
    .one      (entry1_r_one),
    .two      (entry1_r_two),
    .negative (entry1_r_negative),
    .sum      (old_sum),
    .carry    (old_carry)
  );

  // new - best as new_sum + new_carry + ~old_sum + ~old_carry + 2, one +1 in each free low bit
  assign partial_sum = new_sum ^ new_carry ^ ~old_sum;
  assign partial_carry = {(new_sum[49:0] & new_carry[49:0]) | (~old_sum[49:0] & (new_sum[49:0] | new_carry[49:0])), 1'b1};
  assign difference_sum = partial_sum ^ partial_carry ^ ~old_carry;
  assign difference_carry = {(partial_sum[49:0] & partial_carry[49:0]) | (~old_carry[49:0] & (partial_sum[49:0] | partial_carry[49:0])), 1'b1};

  qp_prefix_adder #(
    .WIDTH (51)
  ) u_difference (
    .x              (difference_sum),
    .y              (difference_carry),
    .sum            (difference),
    .sum_plus_one   (),
    .carry          (),
    .carry_plus_one ()
  );

  logic        difference_negative;
  logic        difference_zero;
  logic        class_less;
  logic        both_positive;
  logic        both_negative;
  logic        exponent_less;
  logic        exponent_equal;
  logic        less;
  logic        found_before;
  logic        nan_before;
  logic        take;

  // x + y is zero exactly when each sum bit cancels the carry from below
  assign difference_negative = difference[50];
  assign difference_zero = ((difference_sum ^ difference_carry) == {difference_sum[49:0] | difference_carry[49:0], 1'b0});

  // sign classes order negative, zero, positive
  assign class_less = (entry1_negative & ~best_negative) | (entry1_zero & ~best_negative & ~best_zero);
  assign both_positive = ~entry1_negative & ~entry1_zero & ~best_negative & ~best_zero;
  assign both_negative = entry1_negative & best_negative;
  assign exponent_less = (entry1_exponent < best_exponent);
  assign exponent_equal = (entry1_exponent == best_exponent);

  assign less = class_less
              | (both_positive & (exponent_less | (exponent_equal & difference_negative)))
              | (both_negative & ((~exponent_less & ~exponent_equal) | (exponent_equal & ~difference_negative & ~difference_zero)));

  // a begin restarts the search with the entry that carries it
  assign found_before = best_found & ~entry1_begin;
  assign nan_before = seen_nan & ~entry1_begin;
  assign take = entry1_valid & entry1_eligible & (~found_before | less);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_found <= 1'b0;
      best_index <= 7'd0;
      seen_nan <= 1'b0;
      done <= 1'b0;
    end
    else begin
      best_found <= found_before | take;
      seen_nan <= nan_before | (entry1_valid & entry1_nan);
      done <= entry1_finish;
      if (take) begin
        best_index <= entry1_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      best_u <= entry1_u;
      best_r_one <= entry1_r_one;
      best_r_two <= entry1_r_two;
      best_r_negative <= entry1_r_negative;
      best_exponent <= entry1_exponent;
      best_negative <= entry1_negative;
      best_zero <= entry1_zero;
    end
  end

  assign found = best_found;
  assign index = best_index;
  assign nan = seen_nan;

endmodule
