// FP32 fused multiply-add lane, a * b + c with one rounding in four stages.
module qp_fma (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [31:0] c,
  output logic        out_valid,
  output logic [31:0] result
);

  // The sum is formed in a 76-bit window. The product sits in bits 47:0 and
  // the addend, when not shifted, in bits 73:50. A larger addend is clamped
  // there, which keeps the product below a quarter of its last place, so the
  // rounded result is unchanged.

  // STAGE 1: DECODE, PRODUCT TREE, ADDEND ALIGNMENT
  logic [7:0]  field_a;
  logic [7:0]  field_b;
  logic [7:0]  field_c;
  logic        zero_a;
  logic        zero_b;
  logic        zero_c;
  logic        inf_a;
  logic        inf_b;
  logic        inf_c;
  logic        nan_a;
  logic        nan_b;
  logic        nan_c;
  logic        sign_product;
  logic        zero_product;
  logic        inf_product;
  logic [23:0] mantissa_a;
  logic [23:0] mantissa_b;
  logic [23:0] mantissa_c;
  logic [75:0] product_sum;
  logic [75:0] product_carry;
  logic signed [10:0] shift_raw;
  logic [6:0]  shift;
  logic        use_product_exponent;
  logic [8:0]  base_exponent;
  logic        invalid;
  logic        any_nan;

  assign field_a = a[30:23];
  assign field_b = b[30:23];
  assign field_c = c[30:23];
  assign zero_a = (field_a == 8'd0);
  assign zero_b = (field_b == 8'd0);
  assign zero_c = (field_c == 8'd0);
  assign inf_a = (field_a == 8'hFF) & (a[22:0] == 23'd0);
  assign inf_b = (field_b == 8'hFF) & (b[22:0] == 23'd0);
  assign inf_c = (field_c == 8'hFF) & (c[22:0] == 23'd0);
  assign nan_a = (field_a == 8'hFF) & (a[22:0] != 23'd0);
  assign nan_b = (field_b == 8'hFF) & (b[22:0] != 23'd0);
  assign nan_c = (field_c == 8'hFF) & (c[22:0] != 23'd0);
  assign sign_product = a[31] ^ b[31];
  assign zero_product = zero_a | zero_b;
  assign inf_product = inf_a | inf_b;

  // special operands
  assign invalid = (inf_a & zero_b) | (zero_a & inf_b) | (inf_product & inf_c & (sign_product ^ c[31]));
  assign any_nan = nan_a | nan_b | nan_c | invalid;

  // A zero or subnormal factor is not masked here, to keep the exponent
  // decode out of the tree. Its product is cleared in the next stage.
  assign mantissa_a = {1'b1, a[22:0]};
  assign mantissa_b = {1'b1, b[22:0]};
  assign mantissa_c = {~zero_c, c[22:0] & {23{~zero_c}}};

  logic [12:0] digit_one;
  logic [12:0] digit_two;
  logic [12:0] digit_negative;

  qp_booth_recode u_recode (
    .y        (mantissa_b),
    .one      (digit_one),
    .two      (digit_two),
    .negative (digit_negative)
  );

  qp_mul24 #(
    .WIDTH (76)
  ) u_product (
    .x        (mantissa_a),
    .one      (digit_one),
    .two      (digit_two),
    .negative (digit_negative),
    .sum      (product_sum),
    .carry    (product_carry)
  );

  // addend shift right from its unshifted place, field_a + field_b - field_c - 100
  assign shift_raw = 11'(field_a) + 11'(field_b) - 11'(field_c) - 11'sd100;
  // A zero addend with a negative shift leaves a product below 2^-150, which
  // flushes from either base.
  assign use_product_exponent = ~zero_product & ~shift_raw[10];

  // The shifter takes the low bits of the raw amount as they leave the adder,
  // and the clamps are applied after it: no shift, or 128 and more. From 74
  // on the shifter itself leaves nothing in the window.
  logic        keep_place;
  logic        beyond;

  assign keep_place = zero_product | shift_raw[10];
  assign beyond = |shift_raw[9:7];
  assign shift = shift_raw[6:0];

  // Biased exponent of window bit 74. It lies in 1 to 411, so it is held in
  // nine bits: wider, the constant top bits leave registers that synthesis
  // merges and the RTL comparison cannot pair.
  assign base_exponent = use_product_exponent ? (9'(field_a) + 9'(field_b) - 9'd99) : (9'(field_c) + 9'd1);

  // The addend is aligned beside the tree. It is complemented for a
  // subtraction before the shifter, which fills with the same bit. Stage 1
  // shifts by the low six bits of the amount, and stage 2 finishes with the
  // shift by 64 and the clamps as one select from registered flags, so the
  // latest bits of the amount end at a flop.
  logic        subtract;
  logic [73:0] unshifted;
  logic [74:0] shifted;
  logic [23:0] addend_top;

  assign subtract = sign_product ^ c[31];
  assign addend_top = mantissa_c ^ {24{subtract}};
  assign unshifted = {addend_top, {50{subtract}}};
  assign shifted = $signed({subtract, unshifted}) >>> shift[5:0];

  // A zero addend aligns to all subtract bits under every select, so each
  // quarter's copy of the selects differs there by its own addend bit and
  // synthesis keeps the copies apart.
  logic [3:0]  keep_copy;
  logic [3:0]  near_copy;
  logic        far;

  assign keep_copy = {4{keep_place}} | ({4{zero_c}} & c[3:0]);
  assign near_copy = {4{~keep_place & ~beyond & ~shift[6]}} | ({4{zero_c}} & c[7:4]);
  assign far = ~keep_place & ~beyond & shift[6];

  // Addend bits that fall below the window only set the sticky bit. Some do
  // when the shift exceeds 50 plus the addend's trailing zeros. Only the
  // count and two flags are formed here, and stage 2 compares them beside its
  // adder, because the addend often arrives late from a result fed back.
  logic [22:0] reversed_c;
  logic [4:0]  trailing_c;
  logic        sticky_possible;
  logic        sticky_certain;

  always_comb begin
    for (int i = 0; i < 23; i++) begin
      reversed_c[i] = c[22-i];
    end
  end

  qp_lzc #(
    .WIDTH (23)
  ) u_trailing_c (
    .value    (reversed_c),
    .count    (trailing_c),
    .all_zero ()
  );

  assign sticky_possible = ~keep_place & ~zero_c;
  assign sticky_certain = sticky_possible & beyond;

  // The sum of a NaN result is not used, so each copy of the zero product
  // flag differs there by its own operand bit and synthesis keeps the copies
  // apart. Only a NaN factor is used for this, which keeps c out of the flag.
  // The top quarter of the carry is always zero and needs no copy.
  logic [6:0]  clear_copy;

  assign clear_copy = {7{zero_product}} | ({7{nan_a | nan_b}} & a[6:0]);

  // The hidden bits fix the product's top: sum bits 75:49 are all ones, carry
  // bits 75:50 are zero and sum bit 48 equals carry bit 48 for every operand.
  // Only the other bits are registered, because synthesis merges or ties the
  // fixed ones and the RTL comparison then cannot pair them.
  logic        stage1_valid;
  logic [47:0] stage1_sum;
  logic [49:0] stage1_carry;
  logic [73:0] stage1_shifted;
  logic [23:0] stage1_addend_top;
  logic        stage1_subtract;
  logic [3:0]  stage1_keep_copy;          // the addend stays in place, one copy for each quarter
  logic [3:0]  stage1_near_copy;          // the addend is shifted less than 64
  logic        stage1_far;                // the addend is shifted 64 to 73
  logic [6:0]  stage1_shift;
  logic [4:0]  stage1_trailing_c;
  logic        stage1_sticky_possible;    // the addend is shifted and nonzero
  logic        stage1_sticky_certain;     // and shifted out of the window whole
  logic [6:0]  stage1_clear_copy;         // the product is zero, one copy for each quarter of sum and carry
  logic        stage1_sign_product;
  logic        stage1_sign_c;
  logic [8:0]  stage1_base;
  logic        stage1_zero_sign;
  logic        stage1_nan;
  logic        stage1_inf;
  logic        stage1_inf_sign;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end
    else begin
      stage1_valid <= in_valid;
    end
  end

  // An exact zero from a nonzero sum needs opposite signs, so the AND of the
  // two signs is the IEEE sign of every exact zero.
  always_ff @(posedge clk) begin
    stage1_sum <= product_sum[47:0];
    stage1_carry <= product_carry[49:0];
    stage1_clear_copy <= clear_copy;
    stage1_shifted <= shifted[73:0];
    stage1_addend_top <= addend_top;
    stage1_subtract <= subtract;
    stage1_keep_copy <= keep_copy;
    stage1_near_copy <= near_copy;
    stage1_far <= far;
    stage1_shift <= shift;
    stage1_trailing_c <= trailing_c;
    stage1_sticky_possible <= sticky_possible;
    stage1_sticky_certain <= sticky_certain;
    stage1_sign_product <= sign_product;
    stage1_sign_c <= c[31];
    stage1_base <= base_exponent;
    stage1_zero_sign <= sign_product & c[31];
    stage1_nan <= any_nan;
    stage1_inf <= inf_product | inf_c;
    stage1_inf_sign <= inf_product ? sign_product : c[31];
  end

  // STAGE 2: ALIGN, COMPRESS AND ADD
  logic [75:0] window_sum;
  logic [75:0] window_carry;
  logic [75:0] total;
  logic [75:0] total_plus_one;

  logic [75:0] product_sum_whole;
  logic [75:0] product_carry_whole;
  logic [75:0] product_sum_kept;
  logic [75:0] product_carry_kept;
  logic [73:0] aligned;
  logic [75:0] addend;

  // ALIGNMENT END
  for (genvar q = 0; q < 4; q++) begin : g_clamp
    localparam int LOW = 19 * q;
    localparam int HIGH = (q == 3) ? 73 : 19 * q + 18;

    for (genvar i = LOW; i <= HIGH; i++) begin : g_bit
      logic kept;
      logic far_bit;

      if (i >= 50) begin : g_top
        assign kept = stage1_addend_top[i-50];
      end
      else begin : g_low
        assign kept = stage1_subtract;
      end
      if (i < 10) begin : g_far
        assign far_bit = stage1_far ? stage1_shifted[i+64] : stage1_subtract;
      end
      else begin : g_fill
        assign far_bit = stage1_subtract;
      end
      assign aligned[i] = stage1_keep_copy[q] ? kept : (stage1_near_copy[q] ? stage1_shifted[i] : far_bit);
    end
  end

  assign addend = {{2{stage1_subtract}}, aligned};

  // PRODUCT REBUILD AND CLEAR
  assign product_sum_whole = {{27{1'b1}}, stage1_carry[48], stage1_sum};
  assign product_carry_whole = {26'd0, stage1_carry};

  for (genvar q = 0; q < 4; q++) begin : g_clear
    localparam int LOW = 19 * q;
    localparam int HIGH = 19 * q + 18;

    assign product_sum_kept[HIGH:LOW] = product_sum_whole[HIGH:LOW] & {19{~stage1_clear_copy[q]}};
  end

  for (genvar q = 0; q < 3; q++) begin : g_clear_carry
    localparam int LOW = 19 * q;
    localparam int HIGH = 19 * q + 18;

    assign product_carry_kept[HIGH:LOW] = product_carry_whole[HIGH:LOW] & {19{~stage1_clear_copy[q+4]}};
  end

  assign product_carry_kept[75:57] = 19'd0;

  assign window_sum = product_sum_kept ^ product_carry_kept ^ addend;
  assign window_carry = ((product_sum_kept & product_carry_kept) | (addend & (product_sum_kept | product_carry_kept))) << 1;

  // ALIGNMENT STICKY
  // A subtracted addend with a sticky remainder keeps the ones' complement,
  // because the missing +1 is taken by the fraction below the window.
  logic        align_sticky;
  logic        carry_in;

  assign align_sticky = stage1_sticky_certain | (stage1_sticky_possible & ({1'b0, stage1_shift} > 8'd50 + 8'(stage1_trailing_c)));
  assign carry_in = stage1_subtract & ~align_sticky;

  qp_prefix_adder #(
    .WIDTH (76)
  ) u_adder (
    .x              (window_sum),
    .y              (window_carry),
    .sum            (total),
    .sum_plus_one   (total_plus_one),
    .carry          (),
    .carry_plus_one ()
  );

  // The magnitude of a NaN result is not used, so each copy of the sign
  // differs there by its own addend bit and synthesis keeps the copies apart.
  logic [75:0] signed_sum;
  logic [3:0]  negative_copy;

  assign signed_sum = carry_in ? total_plus_one : total;
  assign negative_copy = {4{signed_sum[75]}} | ({4{stage1_nan}} & stage1_shifted[3:0]);

  logic        stage2_valid;
  logic [75:0] stage2_signed_sum;
  logic [74:0] stage2_total;
  logic        stage2_sticky;
  logic        stage2_sign_product;
  logic        stage2_sign_c;
  logic [8:0]  stage2_base;
  logic        stage2_zero_sign;
  logic        stage2_nan;
  logic [3:0]  stage2_negative_copy;      // the sign of the sum, for the magnitude select
  logic        stage2_inf;
  logic        stage2_inf_sign;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end
    else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage2_signed_sum <= signed_sum;
    stage2_total <= total[74:0];
    stage2_sticky <= align_sticky;
    stage2_sign_product <= stage1_sign_product;
    stage2_sign_c <= stage1_sign_c;
    stage2_base <= stage1_base;
    stage2_zero_sign <= stage1_zero_sign;
    stage2_nan <= stage1_nan;
    stage2_negative_copy <= negative_copy;
    stage2_inf <= stage1_inf;
    stage2_inf_sign <= stage1_inf_sign;
  end

  // STAGE 3: MAGNITUDE, LEADING AND TRAILING ZEROS
  logic        negative;
  logic [74:0] magnitude;
  logic [74:0] reversed_sum;
  logic [6:0]  zeros_positive;
  logic [6:0]  zeros_negative;
  logic [6:0]  trailing_zeros;
  logic        sum_zero;

  // a negative sum only arises with a carry in, where -(x + y + 1) = ~(x + y)
  assign negative = stage2_signed_sum[75];
  assign magnitude[18:0] = stage2_negative_copy[0] ? ~stage2_total[18:0] : stage2_signed_sum[18:0];
  assign magnitude[37:19] = stage2_negative_copy[1] ? ~stage2_total[37:19] : stage2_signed_sum[37:19];
  assign magnitude[56:38] = stage2_negative_copy[2] ? ~stage2_total[56:38] : stage2_signed_sum[56:38];
  assign magnitude[74:57] = stage2_negative_copy[3] ? ~stage2_total[74:57] : stage2_signed_sum[74:57];

  // Both counts run beside the sign select. Negation keeps the trailing
  // zeros, so they are counted on the signed sum. A sticky addend only comes
  // with a product far above it, so a zero sum is always exact.
  qp_lzc #(
    .WIDTH (75)
  ) u_zeros_positive (
    .value    (stage2_signed_sum[74:0]),
    .count    (zeros_positive),
    .all_zero (sum_zero)
  );

  qp_lzc #(
    .WIDTH (75)
  ) u_zeros_negative (
    .value    (~stage2_total),
    .count    (zeros_negative),
    .all_zero ()
  );

  always_comb begin
    for (int i = 0; i < 75; i++) begin
      reversed_sum[i] = stage2_signed_sum[74-i];
    end
  end

  qp_lzc #(
    .WIDTH (75)
  ) u_trailing_zeros (
    .value    (reversed_sum),
    .count    (trailing_zeros),
    .all_zero ()
  );

  // normalize here too, where the counts leave most of the cycle
  logic [6:0]  leading_zeros;
  logic [74:0] normalized;
  logic [7:0]  trailing_span;
  logic        low_sticky;

  assign leading_zeros = negative ? zeros_negative : zeros_positive;
  assign normalized = magnitude << leading_zeros;

  // a one below the round bit exists when the lowest one lands under bit 50
  assign trailing_span = 8'(trailing_zeros) + 8'(leading_zeros);
  assign low_sticky = (trailing_span < 8'd50) | stage2_sticky;

  // The field base - zeros and its limits are settled here, beside the
  // normalization, so the round stage ends in a short select. Each limit is
  // a compare of the count against a bound taken from the base alone.
  logic [7:0]  field;
  logic signed [9:0] base_less_limit;
  logic        base_high;
  logic        flush_plain;
  logic        flush_carry;
  logic        overflow;

  assign field = 8'(stage2_base) - 8'(leading_zeros);
  assign base_less_limit = signed'(10'(stage2_base)) - 10'sd255;
  assign base_high = (stage2_base > 9'd127);

  // field < 1, field + 1 < 1 and field > 254, for a base of at least 1
  assign flush_plain = ~base_high & (leading_zeros >= stage2_base[6:0]);
  assign flush_carry = ~base_high & (leading_zeros > stage2_base[6:0]);
  assign overflow = ~base_less_limit[9] & ((base_less_limit > 10'sd127) | (leading_zeros <= base_less_limit[6:0]));

  logic        stage3_valid;
  logic [24:0] stage3_normalized;
  logic        stage3_sticky;
  logic [7:0]  stage3_field;
  logic        stage3_flush_plain;
  logic        stage3_flush_carry;
  logic        stage3_overflow;
  logic        stage3_exact_zero;
  logic        stage3_sign;
  logic        stage3_zero_sign;
  logic        stage3_nan;
  logic        stage3_inf;
  logic        stage3_inf_sign;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
    end
    else begin
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage3_normalized <= normalized[74:50];
    stage3_sticky <= low_sticky;
    stage3_field <= field;
    stage3_flush_plain <= flush_plain;
    stage3_flush_carry <= flush_carry;
    stage3_overflow <= overflow;
    stage3_exact_zero <= sum_zero;
    stage3_sign <= negative ? stage2_sign_c : stage2_sign_product;
    stage3_zero_sign <= stage2_zero_sign;
    stage3_nan <= stage2_nan;
    stage3_inf <= stage2_inf;
    stage3_inf_sign <= stage2_inf_sign;
  end

  // STAGE 4: ROUND, PACK
  logic [23:0] mantissa;
  logic [23:0] mantissa_plus_one;
  logic        round_bit;
  logic        round_up;
  logic        mantissa_carry;
  logic [7:0]  field_plus_one;
  logic        flush;
  logic [31:0] packed_result;

  logic        mantissa_all_ones;

  assign mantissa = stage3_normalized[24:1];
  assign round_bit = stage3_normalized[0];
  assign round_up = round_bit & (stage3_sticky | mantissa[0]);

  // a prefix increment keeps the carry into the field short
  qp_prefix_adder #(
    .WIDTH (24)
  ) u_increment (
    .x              (mantissa),
    .y              (24'd0),
    .sum            (),
    .sum_plus_one   (mantissa_plus_one),
    .carry          (),
    .carry_plus_one (mantissa_all_ones)
  );

  assign mantissa_carry = round_up & mantissa_all_ones;

  assign field_plus_one = stage3_field + 8'd1;
  // a rounding carry out of field 254 packs as infinity by itself
  assign flush = mantissa_carry ? stage3_flush_carry : stage3_flush_plain;

  always_comb begin
    if (stage3_nan) begin
      packed_result = 32'h7FC00000;
    end
    else if (stage3_inf) begin
      packed_result = {stage3_inf_sign, 31'h7F800000};
    end
    else if (stage3_exact_zero) begin
      packed_result = {stage3_zero_sign, 31'd0};
    end
    else if (flush) begin
      packed_result = {stage3_sign, 31'd0};
    end
    else if (stage3_overflow) begin
      packed_result = {stage3_sign, 31'h7F800000};
    end
    else if (mantissa_carry) begin
      packed_result = {stage3_sign, field_plus_one, 23'd0};
    end
    else if (round_up) begin
      packed_result = {stage3_sign, stage3_field, mantissa_plus_one[22:0]};
    end
    else begin
      packed_result = {stage3_sign, stage3_field, mantissa[22:0]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end
    else begin
      out_valid <= stage3_valid;
    end
  end

  always_ff @(posedge clk) begin
    result <= packed_result;
  end

endmodule
