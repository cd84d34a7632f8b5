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
  // An entry is multiplied against both ratios it can meet in the next cycle,
  // the entry ahead of it and the best so far, so the loop through the best
  // only selects between two finished compares. The best is kept one cycle
  // late: it is the entry two ahead when that one was taken, and the held
  // best otherwise.
  //
  // mode and threshold are read with each entry and must hold from begin to
  // the last entry. An entry may share its cycle with begin or finish. A NaN
  // slack, a NaN r, or a NaN u beside an r above zero sets nan and is never
  // kept.
  //
  // mode comes from far away, so it only selects late, at the entry
  // registers. The products and exponent compares of each candidate take it
  // from a local copy a cycle old instead. That copy is wrong only for an
  // entry in the cycle of begin, whose compares are not used, because it
  // starts a new search. For the same reason the copies' reset values do not
  // matter, so they differ to keep synthesis from merging them.

  // STAGE A: CLASSIFY
  logic [1:0]  mode_held;                 // one copy for each candidate
  logic [7:0]  field_u;
  logic [7:0]  field_b;
  logic        zero_u;
  logic        zero_b;
  logic        nan_u;
  logic        nan_b;
  logic        zero_t;
  logic        positive_b;
  logic [30:0] magnitude_u;
  logic [30:0] magnitude_limit;
  logic        negative_u;
  logic        negative_limit;
  logic        below_limit;
  logic [23:0] mantissa_u;
  logic [23:0] mantissa_b;
  logic        u_less;
  logic        u_smaller;
  logic [1:0]  u_smaller_held;
  logic        counts;

  assign field_u = in_a[30:23];
  assign field_b = in_b[30:23];
  assign zero_u = (field_u == 8'd0);
  assign zero_b = (field_b == 8'd0);
  assign nan_u = (field_u == 8'hFF) & (in_a[22:0] != 23'd0);
  assign nan_b = (field_b == 8'hFF) & (in_b[22:0] != 23'd0);
  assign zero_t = (threshold[30:23] == 8'd0);
  assign positive_b = ~in_b[31] & ~zero_b & ~nan_b;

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

  // r is 1 in mode 0, where u is never the smaller mantissa
  assign mantissa_u = {1'b1, in_a[22:0]};
  assign mantissa_b = {1'b1, in_b[22:0]};
  assign u_less = (mantissa_u < mantissa_b);
  assign u_smaller = mode & u_less;
  assign u_smaller_held = mode_held & {2{u_less}};
  assign counts = mode ? positive_b : below_limit;

  // RECODED MANTISSAS
  // The raw mantissas of a new entry are the multiplicands, and the entries it
  // meets supply the recoded digits from their registers.
  logic [12:0] u_one;
  logic [12:0] u_two;
  logic [12:0] u_negative;
  logic [12:0] r_one;
  logic [12:0] r_two;
  logic [12:0] r_negative;

  qp_booth_recode u_recode_u (
    .y        (mantissa_u),
    .one      (u_one),
    .two      (u_two),
    .negative (u_negative)
  );

  logic [12:0] b_one;
  logic [12:0] b_two;
  logic [12:0] b_negative;
  logic [12:0] unit_one;
  logic [12:0] unit_two;
  logic [12:0] unit_negative;

  qp_booth_recode u_recode_r (
    .y        (mantissa_b),
    .one      (b_one),
    .two      (b_two),
    .negative (b_negative)
  );

  qp_booth_recode u_recode_unit (
    .y        (24'h800000),
    .one      (unit_one),
    .two      (unit_two),
    .negative (unit_negative)
  );

  assign r_one = mode ? b_one : unit_one;
  assign r_two = mode ? b_two : unit_two;
  assign r_negative = mode ? b_negative : unit_negative;

  // ENTRY AND BEST REGISTERS
  logic        entry1_valid;
  logic        entry1_begin;
  logic        entry1_finish;
  logic [6:0]  entry1_index;
  logic        entry1_eligible;
  logic        entry1_nan;
  logic [38:0] entry1_u_digits;           // one, two, negative of the u mantissa
  logic [38:0] entry1_r_digits;
  logic        entry1_u_doubled;
  logic signed [8:0] entry1_exponent;     // exponent of the scaled ratio, -256 to 255
  logic        entry1_negative;
  logic        entry1_zero;

  logic [38:0] entry2_u_digits;           // the entry before, one cycle on
  logic [38:0] entry2_r_digits;
  logic        entry2_u_doubled;
  logic signed [8:0] entry2_exponent;
  logic        entry2_negative;
  logic        entry2_zero;

  logic [38:0] held_u_digits;             // the best unless took is set
  logic [38:0] held_r_digits;
  logic        held_u_doubled;
  logic signed [8:0] held_exponent;
  logic        held_negative;
  logic        held_zero;

  logic [38:0] best_u_digits;
  logic [38:0] best_r_digits;
  logic        best_u_doubled;
  logic signed [8:0] best_exponent;
  logic        best_negative;
  logic        best_zero;

  logic [3:0]  took_copy;                 // one copy for each quarter of the best

  assign best_u_digits[19:0] = took_copy[0] ? entry2_u_digits[19:0] : held_u_digits[19:0];
  assign best_u_digits[38:20] = took_copy[1] ? entry2_u_digits[38:20] : held_u_digits[38:20];
  assign best_r_digits[19:0] = took_copy[2] ? entry2_r_digits[19:0] : held_r_digits[19:0];
  assign best_r_digits[38:20] = took_copy[3] ? entry2_r_digits[38:20] : held_r_digits[38:20];
  assign best_u_doubled = took_copy[0] ? entry2_u_doubled : held_u_doubled;
  assign best_exponent = took_copy[1] ? entry2_exponent : held_exponent;
  assign best_negative = took_copy[2] ? entry2_negative : held_negative;
  assign best_zero = took_copy[3] ? entry2_zero : held_zero;

  // STAGE A: PRODUCTS AGAINST THE ENTRY AHEAD AND THE BEST
  // Candidate 0 is the entry ahead, candidate 1 the best. Each product is
  // doubled after its tree when its u was doubled, so the compare stage only
  // adds.
  logic [38:0] other_u_digits [2];
  logic [38:0] other_r_digits [2];
  logic        other_u_doubled [2];
  logic signed [8:0] other_exponent [2];
  logic        other_negative [2];
  logic        other_zero [2];
  logic signed [8:0] new_exponent;
  logic [50:0] new_sum_scaled [2];
  logic [50:0] new_carry_scaled [2];
  logic [50:0] old_sum_scaled [2];
  logic [50:0] old_carry_scaled [2];
  logic        class_less [2];
  logic        both_positive [2];
  logic        both_negative [2];
  logic        exponent_less [2];
  logic        exponent_equal [2];

  assign other_u_digits[0] = entry1_u_digits;
  assign other_r_digits[0] = entry1_r_digits;
  assign other_u_doubled[0] = entry1_u_doubled;
  assign other_exponent[0] = entry1_exponent;
  assign other_negative[0] = entry1_negative;
  assign other_zero[0] = entry1_zero;
  assign other_u_digits[1] = best_u_digits;
  assign other_r_digits[1] = best_r_digits;
  assign other_u_doubled[1] = best_u_doubled;
  assign other_exponent[1] = best_exponent;
  assign other_negative[1] = best_negative;
  assign other_zero[1] = best_zero;

  assign new_exponent = mode ? (9'(field_u) - 9'(field_b) - 9'(u_less)) : (9'(field_u) - 9'd127);

  for (genvar k = 0; k < 2; k++) begin : g_candidate
    logic [23:0] mantissa_r;
    logic signed [9:0] field_difference;
    logic [50:0] new_sum;
    logic [50:0] new_carry;
    logic [50:0] old_sum;
    logic [50:0] old_carry;

    // r is 1 in mode 0
    assign mantissa_r = {1'b1, in_b[22:0] & {23{mode_held[k]}}};
    assign field_difference = mode_held[k] ? (10'(field_u) - 10'(field_b)) : (10'(field_u) - 10'sd127);

    // u_new r_other and r_new u_other
    qp_mul24 #(
      .X_WIDTH       (24),
      .WIDTH         (51),
      .REMOVE_OFFSET (1'b1)
    ) u_new_product (
      .x        (mantissa_u),
      .one      (other_r_digits[k][38:26]),
      .two      (other_r_digits[k][25:13]),
      .negative (other_r_digits[k][12:0]),
      .sum      (new_sum),
      .carry    (new_carry)
    );

    qp_mul24 #(
      .X_WIDTH       (24),
      .WIDTH         (51),
      .REMOVE_OFFSET (1'b1)
    ) u_other_product (
      .x        (mantissa_r),
      .one      (other_u_digits[k][38:26]),
      .two      (other_u_digits[k][25:13]),
      .negative (other_u_digits[k][12:0]),
      .sum      (old_sum),
      .carry    (old_carry)
    );

    assign new_sum_scaled[k] = u_smaller_held[k] ? {new_sum[49:0], 1'b0} : new_sum;
    assign new_carry_scaled[k] = u_smaller_held[k] ? {new_carry[49:0], 1'b0} : new_carry;
    assign old_sum_scaled[k] = other_u_doubled[k] ? {old_sum[49:0], 1'b0} : old_sum;
    assign old_carry_scaled[k] = other_u_doubled[k] ? {old_carry[49:0], 1'b0} : old_carry;

    // sign classes order negative, zero, positive
    assign class_less[k] = (negative_u & ~other_negative[k]) | (zero_u & ~other_negative[k] & ~other_zero[k]);
    assign both_positive[k] = ~negative_u & ~zero_u & ~other_negative[k] & ~other_zero[k];
    assign both_negative[k] = negative_u & other_negative[k];

    // the exponents are compared before the mantissa compare settles
    logic signed [10:0] exponent_gap;

    assign exponent_gap = 11'(field_difference) - 11'(other_exponent[k]);
    assign exponent_less[k] = u_smaller_held[k] ? (exponent_gap < 11'sd1) : (exponent_gap < 11'sd0);
    assign exponent_equal[k] = u_smaller_held[k] ? (exponent_gap == 11'sd1) : (exponent_gap == 11'sd0);
  end

  // packed by candidate, so that every reading of the design names their bits alike
  logic [1:0][50:0] entry1_new_sum;
  logic [1:0][50:0] entry1_new_carry;
  logic [1:0][50:0] entry1_old_sum;
  logic [1:0][50:0] entry1_old_carry;
  logic [1:0]  entry1_class_less;
  logic [1:0]  entry1_both_positive;
  logic [1:0]  entry1_both_negative;
  logic [1:0]  entry1_exponent_less;
  logic [1:0]  entry1_exponent_equal;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry1_valid <= 1'b0;
      entry1_begin <= 1'b0;
      entry1_finish <= 1'b0;
      mode_held <= 2'b10;
    end
    else begin
      mode_held <= {2{mode}};
      entry1_valid <= in_valid;
      entry1_begin <= \begin ;
      entry1_finish <= finish;
    end
  end

  always_ff @(posedge clk) begin
    entry1_index <= in_index;
    entry1_eligible <= counts & ~nan_u;
    entry1_nan <= mode ? (nan_b | (positive_b & nan_u)) : nan_u;
    entry1_u_digits <= {u_one, u_two, u_negative};
    entry1_r_digits <= {r_one, r_two, r_negative};
    entry1_u_doubled <= u_smaller;
    entry1_exponent <= new_exponent;
    entry1_negative <= negative_u;
    entry1_zero <= zero_u;
    for (int k = 0; k < 2; k++) begin
      entry1_new_sum[k] <= new_sum_scaled[k];
      entry1_new_carry[k] <= new_carry_scaled[k];
      entry1_old_sum[k] <= old_sum_scaled[k];
      entry1_old_carry[k] <= old_carry_scaled[k];
      entry1_class_less[k] <= class_less[k];
      entry1_both_positive[k] <= both_positive[k];
      entry1_both_negative[k] <= both_negative[k];
      entry1_exponent_less[k] <= exponent_less[k];
      entry1_exponent_equal[k] <= exponent_equal[k];
    end
  end

  // STAGE B: SELECT THE COMPARE AND UPDATE THE BEST
  // took says the entry ahead was kept, so it is the best this entry meets.
  logic        best_found;
  logic [6:0]  best_index;
  logic        seen_nan;
  logic        took;
  logic [1:0]  less_than;

  for (genvar k = 0; k < 2; k++) begin : g_compare
    logic [50:0] partial_sum;
    logic [50:0] partial_carry;
    logic [50:0] difference_sum;
    logic [50:0] difference_carry;
    logic [50:0] difference;
    logic        difference_negative;
    logic        difference_zero;

    // new - other as new_sum + new_carry + ~old_sum + ~old_carry + 2, one +1 in each free low bit
    assign partial_sum = entry1_new_sum[k] ^ entry1_new_carry[k] ^ ~entry1_old_sum[k];
    assign partial_carry = {(entry1_new_sum[k][49:0] & entry1_new_carry[k][49:0]) | (~entry1_old_sum[k][49:0] & (entry1_new_sum[k][49:0] | entry1_new_carry[k][49:0])), 1'b1};
    assign difference_sum = partial_sum ^ partial_carry ^ ~entry1_old_carry[k];
    assign difference_carry = {(partial_sum[49:0] & partial_carry[49:0]) | (~entry1_old_carry[k][49:0] & (partial_sum[49:0] | partial_carry[49:0])), 1'b1};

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

    // x + y is zero exactly when each sum bit cancels the carry from below
    assign difference_negative = difference[50];
    assign difference_zero = ((difference_sum ^ difference_carry) == {difference_sum[49:0] | difference_carry[49:0], 1'b0});

    assign less_than[k] = entry1_class_less[k]
                        | (entry1_both_positive[k] & (entry1_exponent_less[k] | (entry1_exponent_equal[k] & difference_negative)))
                        | (entry1_both_negative[k] & ((~entry1_exponent_less[k] & ~entry1_exponent_equal[k])
                                                      | (entry1_exponent_equal[k] & ~difference_negative & ~difference_zero)));
  end

  logic        less;
  logic        found_before;
  logic        nan_before;
  logic        take;

  assign less = took ? less_than[0] : less_than[1];

  // a begin restarts the search with the entry that carries it
  assign found_before = best_found & ~entry1_begin;
  assign nan_before = seen_nan & ~entry1_begin;
  assign take = entry1_valid & entry1_eligible & (~found_before | less);

  // The best only counts once an entry was kept. Until then each copy of took
  // follows its own index bit, so synthesis keeps the copies apart.
  logic [3:0]  take_copy;

  assign take_copy = {4{take}} | ({4{~found_before & ~take}} & entry1_index[3:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_found <= 1'b0;
      best_index <= 7'd0;
      seen_nan <= 1'b0;
      took <= 1'b0;
      took_copy <= 4'd0;
      done <= 1'b0;
    end
    else begin
      best_found <= found_before | take;
      seen_nan <= nan_before | (entry1_valid & entry1_nan);
      took <= take;
      took_copy <= take_copy;
      done <= entry1_finish;
      if (take) begin
        best_index <= entry1_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    entry2_u_digits <= entry1_u_digits;
    entry2_r_digits <= entry1_r_digits;
    entry2_u_doubled <= entry1_u_doubled;
    entry2_exponent <= entry1_exponent;
    entry2_negative <= entry1_negative;
    entry2_zero <= entry1_zero;
    held_u_digits <= best_u_digits;
    held_r_digits <= best_r_digits;
    held_u_doubled <= best_u_doubled;
    held_exponent <= best_exponent;
    held_negative <= best_negative;
    held_zero <= best_zero;
  end

  assign found = best_found;
  assign index = best_index;
  assign nan = seen_nan;

endmodule
