// Goldfarb-Idnani sequencer: phases, operation generator, operand select, recurrence and write-back.
module qp_seq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // CONTROL
  input  logic        start,
  input  logic [5:0]  cfg_n,
  input  logic [6:0]  cfg_m,
  input  logic [31:0] cfg_tol_violation,
  input  logic [31:0] cfg_tol_dependence,
  input  logic [15:0] cfg_iteration_limit,
  output logic        busy,
  output logic        done,
  output logic [2:0]  status,
  output logic [5:0]  active_count,
  output logic [15:0] perf_iterations,
  output logic [31:0] perf_cycles,
  output logic [15:0] perf_adds,
  output logic [15:0] perf_drops,
  output logic [15:0] perf_max_add_cycles,
  output logic [7:0]  perf_max_rotation_cycles,

  // LANES
  output logic        lane0_valid,
  output logic [31:0] lane0_a,
  output logic [31:0] lane0_b,
  output logic [31:0] lane0_c,
  input  logic [31:0] lane0_result,
  output logic        lane1_valid,
  output logic [31:0] lane1_a,
  output logic [31:0] lane1_b,
  output logic [31:0] lane1_c,
  input  logic [31:0] lane1_result,

  // DIVIDE AND SQUARE ROOT
  output logic        divsqrt_start,
  output logic [1:0]  divsqrt_op,
  output logic [31:0] divsqrt_a,
  output logic [31:0] divsqrt_b,
  input  logic        divsqrt_done,
  input  logic [31:0] divsqrt_result,

  // CONSTRAINT SCAN
  output logic        scan_begin,
  output logic        scan_mode,
  output logic [31:0] scan_threshold,
  output logic        scan_in_valid,
  output logic [6:0]  scan_in_index,
  output logic [31:0] scan_in_a,
  output logic [31:0] scan_in_b,
  output logic        scan_finish,
  input  logic        scan_done,
  input  logic        scan_found,
  input  logic [6:0]  scan_index,
  input  logic        scan_nan,

  // J AND R MACROS (index 0 even, 1 odd)
  output logic        j_read_enable [2],
  output logic [8:0]  j_read_address [2],
  input  logic [31:0] j_read_data [2],
  output logic        j_write_enable [2],
  output logic [8:0]  j_write_address [2],
  output logic [31:0] j_write_data [2],
  output logic        r_read_enable [2],
  output logic [8:0]  r_read_address [2],
  input  logic [31:0] r_read_data [2],
  output logic        r_write_enable [2],
  output logic [8:0]  r_write_address [2],
  output logic [31:0] r_write_data [2],

  // H, C AND V MACROS
  output logic        h_enable,
  output logic [8:0]  h_address,
  input  logic [63:0] h_read_data,
  output logic [2:0]  c_enable,
  output logic [8:0]  c_address,
  input  logic [63:0] c_read_data [3],
  output logic        v_enable,
  output logic        v_write_enable,
  output logic [8:0]  v_address,
  output logic [31:0] v_write_data,
  input  logic [31:0] v_read_data
);

  // CONSTANTS
  localparam logic [31:0] FP_ONE = 32'h3F800000;
  localparam logic [31:0] FP_NEG_ZERO = 32'h80000000;

  localparam logic [8:0] V_A = 9'd0;
  localparam logic [8:0] V_X = 9'd32;
  localparam logic [8:0] V_TABLE_C = 9'd64;
  localparam logic [8:0] V_TABLE_H = 9'd128;
  localparam logic [8:0] V_U = 9'd160;
  localparam logic [8:0] V_U_PLUS = 9'd159;           // u+ of the constraint being added
  localparam logic [8:0] V_B = 9'd192;
  localparam logic [8:0] V_LIST = 9'd384;
  localparam logic [3:0] SCRATCH_ROW_PAIR = 4'd15;  // R rows 30 and 31

  localparam int DRAIN_CYCLES = 11;
  localparam int DIVSQRT_LATENCY = 11;
  localparam int BACK_FRAME_END = DIVSQRT_LATENCY + 17;

  // operand a sources
  localparam logic [4:0] A_ZERO = 5'd0;
  localparam logic [4:0] A_ONE = 5'd1;
  localparam logic [4:0] A_JE = 5'd2;
  localparam logic [4:0] A_JO = 5'd3;
  localparam logic [4:0] A_RE = 5'd4;
  localparam logic [4:0] A_RO = 5'd5;
  localparam logic [4:0] A_HL = 5'd6;
  localparam logic [4:0] A_HH = 5'd7;
  localparam logic [4:0] A_CL = 5'd8;
  localparam logic [4:0] A_CH = 5'd9;
  localparam logic [4:0] A_V = 5'd10;
  localparam logic [4:0] A_RF = 5'd11;
  localparam logic [4:0] A_NORM_RF = 5'd12;
  localparam logic [4:0] A_NORM_RE = 5'd13;
  localparam logic [4:0] A_NORM_RO = 5'd14;
  localparam logic [4:0] A_STEP = 5'd15;
  localparam logic [4:0] A_TOL = 5'd16;
  localparam logic [4:0] A_COS = 5'd17;
  localparam logic [4:0] A_SIN = 5'd18;
  localparam logic [4:0] A_SCALED_Y = 5'd19;
  localparam logic [4:0] A_SCALED_Z = 5'd20;
  localparam logic [4:0] A_CARRIED = 5'd21;
  localparam logic [4:0] A_WY = 5'd22;
  localparam logic [4:0] A_DIVSQRT = 5'd23;
  localparam logic [4:0] A_ROOT_J = 5'd24;
  localparam logic [4:0] A_HEIGHT = 5'd25;

  // operand b sources
  localparam logic [4:0] B_ONE = 5'd0;
  localparam logic [4:0] B_NEG_ZERO = 5'd1;
  localparam logic [4:0] B_JE = 5'd2;
  localparam logic [4:0] B_JO = 5'd3;
  localparam logic [4:0] B_RE = 5'd4;
  localparam logic [4:0] B_RO = 5'd5;
  localparam logic [4:0] B_CL = 5'd6;
  localparam logic [4:0] B_CH = 5'd7;
  localparam logic [4:0] B_V = 5'd8;
  localparam logic [4:0] B_RF = 5'd9;
  localparam logic [4:0] B_NORM_RF = 5'd10;
  localparam logic [4:0] B_NORM_RE = 5'd11;
  localparam logic [4:0] B_NORM_RO = 5'd12;
  localparam logic [4:0] B_RESULT = 5'd13;
  localparam logic [4:0] B_DD = 5'd14;
  localparam logic [4:0] B_RI = 5'd15;
  localparam logic [4:0] B_SCALED_Y = 5'd16;
  localparam logic [4:0] B_SCALED_Z = 5'd17;
  localparam logic [4:0] B_DIVSQRT = 5'd18;

  // operand c sources
  localparam logic [2:0] C_NEG_ZERO = 3'd0;
  localparam logic [2:0] C_POS_ZERO = 3'd1;
  localparam logic [2:0] C_CHAIN = 3'd2;
  localparam logic [2:0] C_V = 3'd3;
  localparam logic [2:0] C_RF = 3'd4;
  localparam logic [2:0] C_SQUARE = 3'd5;

  // result destinations in memory
  localparam logic [1:0] MEM_NONE = 2'd0;
  localparam logic [1:0] MEM_J = 2'd1;
  localparam logic [1:0] MEM_R = 2'd2;
  localparam logic [1:0] MEM_V = 2'd3;

  // scalar registers that take a result
  localparam logic [3:0] CAP_NONE = 4'd0;
  localparam logic [3:0] CAP_DD = 4'd1;
  localparam logic [3:0] CAP_S2 = 4'd2;
  localparam logic [3:0] CAP_SP = 4'd3;
  localparam logic [3:0] CAP_DEP = 4'd4;
  localparam logic [3:0] CAP_SQUARE = 4'd5;
  localparam logic [3:0] CAP_WY = 4'd7;
  localparam logic [3:0] CAP_CARRIED = 4'd8;
  localparam logic [3:0] CAP_COS = 4'd9;
  localparam logic [3:0] CAP_SIN = 4'd10;
  localparam logic [3:0] CAP_ACC = 4'd11;

  // stage-3 actions without a lane
  localparam logic [3:0] ACT_NONE = 4'd0;
  localparam logic [3:0] ACT_LOAD_ROTATION = 4'd1;
  localparam logic [3:0] ACT_DIVIDE_FIRST = 4'd2;
  localparam logic [3:0] ACT_DIAGONAL = 4'd3;
  localparam logic [3:0] ACT_RATIO = 4'd4;
  localparam logic [3:0] ACT_DIVIDE_T1 = 4'd5;
  localparam logic [3:0] ACT_CLEAR_ACTIVE = 4'd6;
  localparam logic [3:0] ACT_MOVE = 4'd7;
  localparam logic [3:0] ACT_FRESH = 4'd8;
  localparam logic [3:0] ACT_CARRIED = 4'd9;
  localparam logic [3:0] ACT_CARRIED_BELOW = 4'd10;

  // PHASES
  typedef enum logic [4:0] {
    PH_IDLE,
    PH_COPY,
    PH_START_DOT,
    PH_START_X,
    PH_SCAN,
    PH_SCAN_WAIT,
    PH_SET_P,
    PH_PASS,
    PH_DOT,
    PH_NORMS,
    PH_DEPENDENCE,
    PH_T2,
    PH_BACK,
    PH_RATIO,
    PH_RATIO_WAIT,
    PH_T1,
    PH_DECIDE,
    PH_STEP_X,
    PH_MULTIPLIERS,
    PH_ADD,
    PH_ADD_FINISH,
    PH_DROP_LIST,
    PH_DROP_LOAD,
    PH_DROP_SHIFT,
    PH_DROP_ROTATE,
    PH_DROP_STREAM,
    PH_DROP_FINISH,
    PH_DRAIN,
    PH_END
  } phase_t;

  // OPERATION DESCRIPTORS
  typedef struct packed {
    logic [4:0] a_select;
    logic       a_negate;
    logic [4:0] b_select;
    logic [2:0] c_select;
    logic       c_negate;
    logic       bank;
    logic [4:0] rf_read;
  } operands_t;

  typedef struct packed {
    logic       valid;
    logic       rf_write;
    logic [4:0] rf_word;
    logic [1:0] memory;
    logic [8:0] address;
    logic [3:0] capture;
    logic       bank;
    logic       clamp;
    logic       check;
    logic       pending;
    logic       scan;
    logic       mark;
  } writeback_t;

  typedef struct packed {
    logic [3:0] code;
    logic [8:0] argument;
    logic       select;
  } action_t;

  // CONFIGURATION AND SOLVE STATE
  phase_t      phase;
  phase_t      phase_after;                 // phase entered when a drain ends
  logic [5:0]  n;
  logic [6:0]  m;
  logic [31:0] tol_violation;
  logic [31:0] tol_dependence;
  logic [15:0] iteration_limit;
  logic [5:0]  q;
  logic [6:0]  p;
  logic [4:0]  drop_slot;
  logic [95:0] active;
  logic        fault;
  logic        pending_fault;
  logic [4:0]  drain_count;

  // step state
  logic [31:0] dd;
  logic [31:0] s2;
  logic [31:0] s_p;
  logic [31:0] dependence;
  logic [31:0] t2;
  logic [31:0] t1;
  logic [31:0] step;
  logic        t2_infinite;
  logic        t1_found;
  logic [4:0]  ratio_slot;
  logic        full_step;

  // generic counters
  logic [5:0]  count_group;
  logic [6:0]  count_beat;
  logic [1:0]  count_slot;
  logic [7:0]  count_cycle;
  logic [5:0]  count_index;

  // PIPELINE
  operands_t [1:0] gen_operands;
  writeback_t [1:0] gen_writeback;
  action_t     gen_action;
  logic [1:0]  gen_c_macro;

  operands_t [1:0] stage1_operands;
  operands_t [1:0] stage2_operands;
  operands_t [1:0] stage3_operands;
  logic [$bits(writeback_t)-1:0] stage_writeback [2][8];
  writeback_t [1:0] stage2_writeback;              // issue-stage view of the write-back fields
  action_t     stage1_action;
  action_t     stage2_action;
  action_t     stage3_action;
  logic [1:0]  stage1_c_macro;
  logic [1:0]  stage2_c_macro;
  logic [25:0] pick_a [2];                  // stage 3 operand selects, one flag for each source
  logic [18:0] pick_b [2];
  logic [5:0]  pick_c [2];
  logic [2:0]  pick_a_low [2];              // C macro, low and high half
  logic [2:0]  pick_a_high [2];
  logic [2:0]  pick_b_low [2];
  logic [2:0]  pick_b_high [2];
  writeback_t [1:0] wb;

  // sweep operations of a drop, merged into the pipeline after stage 1
  logic        stage1_carry_issue;
  logic        stage1_carry_skip;
  logic [4:0]  stage1_carry_row;
  logic [4:0]  stage1_carry_column;
  logic        stage1_product_issue;
  logic        stage1_product_bank;
  logic [4:0]  stage1_product_column;
  operands_t [1:0] stage1_merged_operands;
  writeback_t [1:0] stage1_merged_writeback;
  operands_t   merge_operands;              // one lane's merged operation, placed at once
  writeback_t  merge_writeback;

  // memory read requests from the generator
  logic        gen_j_read [2];
  logic [8:0]  gen_j_address [2];
  logic        gen_r_read [2];
  logic [8:0]  gen_r_address [2];
  logic        gen_h_read;
  logic [8:0]  gen_h_address;
  logic        gen_c_read;
  logic [8:0]  gen_c_address;
  logic        gen_v_read;
  logic [8:0]  gen_v_address;

  // REGISTER FILE
  // A word is read in stage 2 and registered for stage 3, and a write in the same cycle is passed
  // around the file, so stage 3 sees exactly what a read of its own would return.
  logic [31:0] rf_data [2];                 // stage 3
  logic [31:0] rf_read_data [2];
  logic [4:0]  rf_read_address [2];
  logic [4:0]  rf_word_full [2];
  logic [3:0]  rf_word_even;
  logic [3:0]  rf_word_odd;
  logic        rf_write_even;
  logic        rf_write_odd;

  assign rf_word_full[0] = wb[0].rf_word;
  assign rf_word_full[1] = wb[1].rf_word;
  assign rf_word_even = rf_word_full[0][4:1];
  assign rf_word_odd = rf_word_full[1][4:1];
  assign rf_write_even = wb[0].valid & wb[0].rf_write;
  assign rf_write_odd = wb[1].valid & wb[1].rf_write;
  assign rf_read_address[0] = stage2_operands[0].rf_read;
  assign rf_read_address[1] = stage2_operands[1].rf_read;

  qp_regfile u_regfile (
    .clk             (clk),
    .scan_en         (scan_en),
    .write_even      (rf_write_even),
    .write_even_word (rf_word_even),
    .write_even_data (lane0_result),
    .write_odd       (rf_write_odd),
    .write_odd_word  (rf_word_odd),
    .write_odd_data  (lane1_result),
    .read_address_0  (rf_read_address[0]),
    .read_data_0     (rf_read_data[0]),
    .read_address_1  (rf_read_address[1]),
    .read_data_1     (rf_read_data[1])
  );

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      if (rf_write_even && rf_read_address[l] == {rf_word_even, 1'b0}) begin
        rf_data[l] <= lane0_result;
      end
      else if (rf_write_odd && rf_read_address[l] == {rf_word_odd, 1'b1}) begin
        rf_data[l] <= lane1_result;
      end
      else begin
        rf_data[l] <= rf_read_data[l];
      end
    end
  end

  // FP32 HELPERS
  // -127 to 128, so nine bits hold it
  function automatic logic signed [8:0] exponent_of(input logic [31:0] value);
    return signed'({1'b0, value[30:23]}) - 9'sd127;
  endfunction

  // value * 2^shift, flushed below 2^-126 and infinite from 2^128
  function automatic logic [31:0] scale(input logic [31:0] value, input logic signed [10:0] shift);
    logic signed [10:0] field;
    field = 11'(signed'({3'b000, value[30:23]})) + shift;
    if (value[30:23] == 8'hFF) begin
      if (value[22:0] != 23'd0) begin
        return 32'h7FC00000;
      end
      return {value[31], 31'h7F800000};
    end
    if (value[30:23] == 8'd0) begin
      return {value[31], 31'd0};
    end
    if (field < 11'sd1) begin
      return {value[31], 31'd0};
    end
    if (field > 11'sd254) begin
      return {value[31], 31'h7F800000};
    end
    return {value[31], field[7:0], value[22:0]};
  endfunction

  // scale(value, -E(value))
  function automatic logic [31:0] own_scale(input logic [31:0] value);
    if (value[30:23] == 8'hFF) begin
      if (value[22:0] != 23'd0) begin
        return 32'h7FC00000;
      end
      return {value[31], 31'h7F800000};
    end
    if (value[30:23] == 8'd0) begin
      return {value[31], 31'd0};
    end
    return {value[31], 8'd127, value[22:0]};
  endfunction

  // An element of a pair scaled by 2^-e, e the larger exponent of the pair. Both choices of e are
  // worked out at once and the comparison only picks one, which keeps it off the adder's path.
  function automatic logic [31:0] scaled_by_larger(input logic [31:0] value, input logic [31:0] other);
    if (value[30:23] >= other[30:23]) begin
      return own_scale(value);
    end
    return scale(value, -11'(exponent_of(other)));
  endfunction

  // the square of the fresh element scaled by 2^(2(E(fresh) - e))
  function automatic logic [31:0] matched_square(input logic [31:0] square, input logic [31:0] fresh,
                                                 input logic [31:0] other);
    if (fresh[30:23] >= other[30:23]) begin
      return scale(square, 11'sd0);
    end
    return scale(square, 11'(exponent_of(fresh) - exponent_of(other)) <<< 1);
  endfunction

  // exponent field set to 127 for a normal value
  function automatic logic [31:0] normalized(input logic [31:0] value);
    if (value[30:23] == 8'd0 || value[30:23] == 8'hFF) begin
      return value;
    end
    return {value[31], 8'd127, value[22:0]};
  endfunction

  // a <= b as sign and magnitude, both zeros equal and the quiet NaN above infinity
  function automatic logic ordered_le(input logic [31:0] a, input logic [31:0] b);
    logic a_negative;
    logic b_negative;
    logic [30:0] a_magnitude;
    logic [30:0] b_magnitude;
    a_negative = a[31] && (a[30:23] != 8'd0);
    b_negative = b[31] && (b[30:23] != 8'd0);
    a_magnitude = (a[30:23] == 8'd0) ? 31'd0 : a[30:0];
    b_magnitude = (b[30:23] == 8'd0) ? 31'd0 : b[30:0];
    if (a_negative != b_negative) begin
      return a_negative;
    end
    if (a_negative) begin
      return a_magnitude >= b_magnitude;
    end
    return a_magnitude <= b_magnitude;
  endfunction

  function automatic logic not_finite(input logic [31:0] value);
    return value[30:23] == 8'hFF;
  endfunction

  function automatic logic is_zero(input logic [31:0] value);
    return value[30:23] == 8'd0;
  endfunction

  // six cycles or more
  function automatic logic mature(input logic [2:0] age);
    return age[2] & age[1];
  endfunction

  // DERIVED SIZES
  logic [5:0]  n_pairs;                     // ceil(n/2)
  logic [4:0]  drop_last;                   // q - 2, the last drop rotation
  logic [2:0]  n_groups;                    // ceil(n/8)
  logic [3:0]  m_groups;                    // ceil(m/8)
  logic [5:0]  n_free;                      // n - q
  logic [7:0]  row_group_cycles;
  logic [5:0]  p_pair;

  // Sizes derived from n, m and q are registered: they change only between phases.
  logic [5:0]  next_n;
  logic [6:0]  next_m;
  logic [5:0]  next_q;
  logic [5:0]  next_free;

  assign next_n = (phase == PH_IDLE) ? cfg_n : n;
  assign next_m = (phase == PH_IDLE) ? cfg_m : m;
  assign next_q = (phase == PH_IDLE) ? 6'd0 : q;
  assign next_free = next_n - next_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      n_pairs <= 6'd0;
      n_groups <= 3'd0;
      m_groups <= 4'd0;
      n_free <= 6'd0;
      row_group_cycles <= 8'd0;
      drop_last <= 5'd0;
    end
    else begin
      n_pairs <= (next_n + 6'd1) >> 1;
      n_groups <= 3'((next_n + 6'd7) >> 3);
      m_groups <= 4'((next_m + 7'd7) >> 3);
      n_free <= next_free;
      row_group_cycles <= (next_free < 6'd3) ? 8'd21 : 8'({next_free, 2'b00}) + 8'd9;
      drop_last <= 5'(next_q - 6'd2);
    end
  end
  assign p_pair = p[6:1];

  // RECURRENCE STATE
  logic        rec_running;
  logic        rec_drop;                    // drop mode
  logic [4:0]  rec_index;                   // add: column j-1 of rotation j, drop: row i
  logic [4:0]  rec_last;                    // last index of the sequence
  logic        rec_done_all;
  logic [31:0] rec_carried;
  logic        rec_carried_valid;
  logic [31:0] rec_fresh [2];
  logic [1:0]  rec_square_state [2];        // 0 to issue, 1 in flight, 2 ready
  logic [31:0] rec_square [2];
  logic [31:0] rec_square_adjusted;
  logic [31:0] rec_scaled_y [2];
  logic [31:0] rec_scaled_z [2];
  logic [31:0] rec_ri [2];
  logic [31:0] rec_height;                  // h of the rotation whose tail runs
  logic signed [8:0] rec_shift;             // e of the rotation in the loop
  logic [2:0]  rec_state;
  logic [3:0]  rec_timer;
  logic        rec_tail_active;
  logic [4:0]  rec_tail_index;
  logic        rec_tail_bank;
  logic [1:0]  rec_tail_state;
  logic        rec_skip_pending;
  logic        rec_recip_pending;
  logic [31:0] rec_wy;
  logic [2:0]  rec_wy_state;
  logic [1:0]  rec_wy_timer;
  logic [31:0] rec_cos [2];
  logic [31:0] rec_sin [2];
  logic [31:0] skip_bits;
  logic [31:0] ready_bits;
  logic        rec_need_carried_read;
  logic [4:0]  rec_carried_word;            // register file word of the next carried element
  logic [11:0] clock_count;                 // free-running phase clock for timing rules
  logic [11:0] rec_last_start;
  logic        rec_started;

  localparam logic [2:0] REC_WAIT = 3'd0;
  localparam logic [2:0] REC_SCALED = 3'd1;
  localparam logic [2:0] REC_SUM = 3'd2;
  localparam logic [2:0] REC_ROOT = 3'd3;
  localparam logic [2:0] REC_NEXT = 3'd4;
  localparam logic [2:0] REC_STARTING = 3'd5;       // the square root's registered start

  localparam logic [1:0] TAIL_RECIP = 2'd0;
  localparam logic [1:0] TAIL_PRODUCTS = 2'd1;
  localparam logic [1:0] TAIL_COS = 2'd2;
  localparam logic [1:0] TAIL_HEIGHT = 2'd3;

  localparam logic [2:0] WY_IDLE = 3'd0;
  localparam logic [2:0] WY_WAIT = 3'd3;
  localparam logic [2:0] WY_READY = 3'd4;
  localparam logic [2:0] WY_CHAIN = 3'd5;

  // requests of the recurrence to the generator
  logic        rec_want;
  logic        rec_use_lane [2];
  logic        rec_use_r [2];
  operands_t [1:0] rec_operands;
  writeback_t [1:0] rec_writeback;
  action_t     rec_action;
  logic        rec_r_read [2];
  logic [8:0]  rec_r_address [2];
  logic        rec_v_read;
  logic [8:0]  rec_v_address;
  logic        rec_grant;

  // request outcomes, decided in the recurrence block
  logic        rec_issue_square;
  logic        rec_issue_sum;
  logic        rec_issue_products;
  logic        rec_issue_cos;
  logic        rec_issue_height;
  logic        rec_issue_below;
  logic        rec_issue_bx;
  logic        rec_issue_wy;
  logic        rec_issue_carried;

  // DIVIDE AND SQUARE ROOT USE
  logic [31:0] diagonal_hold;
  logic [31:0] back_acc;
  logic [31:0] root_j;

  // SWEEP OF A DROP
  typedef struct packed {
    logic       skip;
    logic [4:0] row;
    logic [4:0] column;
    logic [2:0] age;                         // cycles since the product went out, held at 7
  } sweep_entry_t;

  logic [$bits(sweep_entry_t)-1:0] sweep_ring [8];
  sweep_entry_t sweep_head_entry;           // oldest queued entry, in a register of its own
  logic [2:0]  sweep_read;                  // ring slot of the entry after the head
  logic [2:0]  sweep_write;
  sweep_entry_t sweep_staged;                // entry on its way into the queue
  logic        sweep_push;
  sweep_entry_t sweep_first;                 // oldest entry, queued or staged
  sweep_entry_t sweep_urgent;                // first column of a row, ahead of the queue
  logic        sweep_urgent_valid;
  logic        sweep_first_valid;
  logic [3:0]  sweep_count;
  logic [3:0]  sweep_count_next;
  logic        sweep_queued;                // sweep_count != 0, registered
  logic [4:0]  sweep_urgent_above;          // row above the urgent entry's
  logic        sweep_pop;
  logic [4:0]  sweep_row;                   // A cursor row i
  logic [4:0]  sweep_column;                // A cursor column
  logic        sweep_done;
  logic [4:0]  lead_row;                    // row whose first column goes next
  logic        lead_done;
  logic [2:0]  sweep_pop_age [2];           // cycles since the last pop of a row of each parity
  logic [4:0]  sweep_pop_row [2];
  logic [4:0]  sweep_pop_column [2];
  logic [4:0]  x_row_below;                 // row below the last first-column pop
  logic        x_valid;
  logic [2:0]  x_age;
  logic        sweep_issue_a;
  logic        sweep_issue_b;
  logic        sweep_product;               // the product of A takes a lane

  // STREAM OF AN ADD OR DROP
  logic [4:0]  stream_index;                // add: column j-1, drop: row i
  logic [2:0]  stream_part;                 // 0 load, 1 height, 2 units, 3 row units
  logic [3:0]  stream_unit;
  logic [2:0]  stream_cycle;
  logic        stream_done;
  logic        stream_bank;
  logic        stream_next;

  // PERFORMANCE
  logic [31:0] add_start;
  logic [31:0] add_length;                  // perf_cycles + 10 - add_start of the next cycle

  // SIGNALS OF THE BLOCKS BELOW
  logic        gen_advance;                 // the phase's generator moves on this cycle
  logic        gen_last;                    // the phase's last generated cycle
  logic        first_is_mine;               // this lane computes the first column of the pair
  operands_t   op_build;                    // one lane's operation, placed on its lane at once
  writeback_t  wb_build;
  logic [4:0]  b_row;
  logic [4:0]  b_column;
  logic [4:0]  below_row;
  logic        a_clear;
  logic        a_lane_free;
  logic        a_room;
  logic        lead_clear;
  logic        lead_want;
  logic        lead_issue;
  logic [4:0]  a_row;
  logic [4:0]  a_column;
  logic        b_from_urgent;
  logic        b_ready;
  sweep_entry_t b_entry;
  logic [5:0]  dot_k0;
  logic [5:0]  dot_k1;
  logic [5:0]  row_r0;
  logic [5:0]  row_r1;
  logic [7:0]  row_cycle;
  logic [5:0]  row_step0;
  logic [5:0]  row_step1;
  logic [5:0]  row_k0;
  logic [5:0]  row_k1;
  logic [5:0]  scan_pair;
  logic [6:0]  scan_even;
  logic [6:0]  scan_odd;
  logic [5:0]  scan_j;
  logic [5:0]  back_j;
  logic [5:0]  back_pair;
  logic [5:0]  back_below;
  logic [5:0]  back_i0;
  logic [5:0]  back_i1;
  logic [4:0]  rot_first;
  logic [4:0]  rot_second;
  logic [4:0]  stream_row;
  logic [5:0]  final_column;
  logic [6:0]  move_number;
  logic [6:0]  move_total;
  logic [8:0]  move_base;
  logic [5:0]  move_slot;
  logic [8:0]  move_source;
  logic [8:0]  move_target;
  logic        shift_empty;
  logic [4:0]  rec_fresh_row;
  logic [4:0]  rec_next_row;
  logic [4:0]  rec_step_next;
  logic        rec_has_next;                // rec_index != rec_last, registered with both
  logic        rec_bank;
  logic        rec_bank_n;                  // rec_index[0] inverted, kept apart for the pair data
  logic        rec_pair_bank;
  logic        rec_divsqrt_free_soon;
  logic [3:0]  divsqrt_remaining;
  logic        rec_x_ready;
  logic [4:0]  square_index;
  logic        square_bank;
  logic        square_wanted;
  logic [4:0]  square_row;
  logic        j_read_enable_q [2];
  logic [8:0]  j_read_address_q [2];
  logic        r_read_enable_q [2];
  logic [8:0]  r_read_address_q [2];
  logic        h_enable_q;
  logic [8:0]  h_address_q;
  logic [2:0]  c_enable_q;
  logic [8:0]  c_address_q;
  logic        v_read_q;
  logic [8:0]  v_read_address_q;
  logic        v_write_q;
  logic [8:0]  v_write_address_q;
  logic [31:0] v_write_data_q;
  logic        j_write_q [2];
  logic        r_write_q [2];
  logic [1:0][8:0]  write_address_q;       // J and R alike, one for each lane
  logic [1:0][31:0] write_data_q;
  logic [31:0] operand_a [2];
  logic [31:0] operand_b [2];
  logic [31:0] operand_c [2];
  logic [31:0] lane_a_q [2];
  logic [31:0] lane_b_q [2];
  logic [31:0] lane_c_q [2];
  logic        lane_chain_q [2];
  logic        operand_chain [2];
  logic        lane_valid_q [2];
  logic [31:0] lane_result [2];
  logic [31:0] result_clamped [2];
  logic        ds_start;
  logic [1:0]  ds_op;
  logic [31:0] ds_a;
  logic [31:0] ds_b;
  logic        rec_recip_start;
  logic signed [8:0] rec_e;
  logic [31:0] rec_y;
  logic [31:0] rec_z;
  logic        rec_skip;
  logic signed [8:0] next_e;
  logic        next_scale_now;
  logic [3:0]  stream_units;
  logic [4:0]  row_columns;
  logic [3:0]  row_units;
  logic        rec_begin;
  logic        rec_begin_drop;
  logic        rec_begin_empty;
  logic        limit_reached;
  logic        t2_le_t1;                    // registered with t1
  logic        dependent_now;
  logic        dependent;                   // registered
  logic        ds_from_t2;
  logic        ds_from_first;
  logic        ds_from_back;
  logic        ds_from_t1;
  logic        ds_from_sum;
  logic        drain_end;

  // ==========================================================================
  // GENERATOR
  // ==========================================================================

  // helpers for the generator


  // drop list moves

  assign move_number = count_cycle[7:1];
  assign move_total = {q - 6'(drop_slot), 1'b0};
  assign move_base = move_number[0] ? V_U : V_LIST;
  assign move_slot = 6'((move_number + 7'd1) >> 1);

  // u+ has its own word, so its move is a rewrite in place
  always_comb begin
    move_source = move_base + 9'(drop_slot) + 9'(move_slot);
    move_target = move_source - 9'd1;
    if (move_number[0] && 6'(drop_slot) + move_slot == q) begin
      move_source = V_U_PLUS;
      move_target = V_U_PLUS;
    end
  end
  assign shift_empty = (drop_slot == 5'd0) || (q < 6'd2) || (6'(drop_slot) > 6'(drop_last));

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      gen_operands[l] = '0;
      gen_writeback[l] = '0;
      gen_j_read[l] = 1'b0;
      gen_j_address[l] = 9'd0;
      gen_r_read[l] = 1'b0;
      gen_r_address[l] = 9'd0;
    end
    gen_action = '0;
    gen_c_macro = 2'd0;
    gen_h_read = 1'b0;
    gen_h_address = 9'd0;
    gen_c_read = 1'b0;
    gen_c_address = 9'd0;
    gen_v_read = 1'b0;
    gen_v_address = 9'd0;
    gen_advance = 1'b0;
    gen_last = 1'b0;
    first_is_mine = 1'b0;
    op_build = '0;
    wb_build = '0;
    b_row = 5'd0;
    b_column = 5'd0;
    below_row = 5'd0;
    a_clear = 1'b0;
    a_lane_free = 1'b0;
    a_room = 1'b0;
    lead_clear = 1'b0;
    lead_want = 1'b0;
    lead_issue = 1'b0;
    a_row = 5'd0;
    a_column = 5'd0;
    b_from_urgent = 1'b0;
    b_ready = 1'b0;
    b_entry = '0;
    rec_grant = 1'b0;
    sweep_issue_a = 1'b0;
    sweep_issue_b = 1'b0;
    sweep_product = 1'b0;

    dot_k0 = {count_group[2:0], count_slot, 1'b0};
    dot_k1 = dot_k0 + 6'd1;
    row_cycle = count_cycle;
    row_r0 = {count_group[2:0], 1'b0, row_cycle[1:0]};
    row_r1 = {count_group[2:0], 1'b1, row_cycle[1:0]};
    row_step0 = 6'(row_cycle >> 2);
    row_step1 = 6'((row_cycle - 8'd4) >> 2);
    row_k0 = q + row_step0;
    row_k1 = q + row_step1;
    scan_pair = {count_group[3:0], count_slot};
    scan_even = {scan_pair, 1'b0};
    scan_odd = {scan_pair, 1'b1};
    scan_j = 6'(count_beat - 7'd2);
    back_j = count_index;
    back_pair = 6'(count_cycle - 8'(DIVSQRT_LATENCY + 2));
    back_below = back_j - 6'd1;
    back_i0 = back_j - 6'd1 - {back_pair[4:0], 1'b0};
    back_i1 = back_j - 6'd2 - {back_pair[4:0], 1'b0};
    rot_first = stream_index;
    rot_second = stream_index + 5'd1;
    stream_row = {stream_unit[2:0], stream_cycle[1:0]};
    final_column = 6'(stream_index) + 6'd1 + {stream_unit, stream_cycle[1:0]};

    case (phase)

      // J0 INTO J
      PH_COPY: begin
        gen_h_read = 1'b1;
        gen_h_address = {count_beat[4:0], count_index[3:0]};
        gen_operands[0].a_select = A_HL;
        gen_operands[0].b_select = B_ONE;
        gen_operands[0].c_select = C_NEG_ZERO;
        gen_writeback[0].valid = 1'b1;
        gen_writeback[0].memory = MEM_J;
        gen_writeback[0].address = {count_index[3:0], count_beat[4:0]};
        gen_writeback[0].check = 1'b1;
        gen_operands[1] = gen_operands[0];
        gen_operands[1].a_select = A_HH;
        gen_writeback[1] = gen_writeback[0];
        gen_writeback[1].valid = ({count_index[4:0], 1'b1} < n);
        gen_advance = 1'b1;
        gen_last = (count_beat == 7'(n - 6'd1)) && (count_index == n_pairs - 6'd1);
      end

      // d = J'v AND w = J0'a
      PH_START_DOT, PH_DOT: begin
        gen_j_read[0] = 1'b1;
        gen_j_read[1] = 1'b1;
        gen_j_address[0] = {count_group[1:0], count_slot, count_beat[4:0]};
        gen_j_address[1] = {count_group[1:0], count_slot, count_beat[4:0]};
        if (count_slot == 2'd0) begin
          if (phase == PH_START_DOT) begin
            gen_v_read = 1'b1;
            gen_v_address = V_A + 9'(count_beat);
          end
          else begin
            gen_c_read = 1'b1;
            gen_c_macro = p_pair[5:4];
            gen_c_address = {p_pair[3:0], count_beat[4:0]};
          end
        end
        for (int l = 0; l < 2; l++) begin
          op_build = '0;
          wb_build = '0;
          op_build.a_select = (l == 0) ? A_JE : A_JO;
          if (phase == PH_START_DOT) begin
            op_build.b_select = B_V;
          end
          else begin
            op_build.b_select = p[0] ? B_CH : B_CL;
          end
          op_build.c_select = (count_beat == 7'd0) ? C_NEG_ZERO : C_CHAIN;
          wb_build.valid = ((l == 0) ? dot_k0 : dot_k1) < n;
          if (count_beat == 7'(n - 6'd1)) begin
            wb_build.rf_write = 1'b1;
            wb_build.rf_word = (l == 0) ? dot_k0[4:0] : dot_k1[4:0];
            // column q of R takes d1, except at q = n where no add can follow
            if (phase == PH_DOT && ((l == 0) ? dot_k0 : dot_k1) < q && q != n) begin
              wb_build.memory = MEM_R;
              wb_build.address = {(l == 0) ? dot_k0[4:1] : dot_k1[4:1], q[4:0]};
              wb_build.pending = 1'b1;
            end
          end
          gen_operands[l] = op_build;
          gen_writeback[l] = wb_build;
        end
        gen_advance = 1'b1;
        gen_last = (count_group == 6'(n_groups - 3'd1)) && (count_beat == 7'(n - 6'd1)) && (count_slot == 2'd3);
      end

      // z = J2 d2 AND THE x UPDATE
      PH_START_X, PH_STEP_X: begin
        // lane 0 chain steps
        if (row_cycle < 8'({n_free, 2'b00})) begin
          gen_j_read[row_k0[0]] = 1'b1;
          gen_j_address[row_k0[0]] = {row_k0[4:1], row_r0[4:0]};
          gen_operands[0].a_select = row_k0[0] ? A_JO : A_JE;
          gen_operands[0].b_select = B_RF;
          gen_operands[0].rf_read = row_k0[4:0];
          gen_operands[0].c_select = (row_step0 == 6'd0) ? C_NEG_ZERO : C_CHAIN;
          gen_writeback[0].valid = row_r0 < n;
        end
        // lane 1 chain steps, one column behind
        if (row_cycle >= 8'd4 && row_cycle < 8'({n_free, 2'b00}) + 8'd4) begin
          gen_j_read[row_k1[0]] = 1'b1;
          gen_j_address[row_k1[0]] = {row_k1[4:1], row_r1[4:0]};
          gen_operands[1].a_select = row_k1[0] ? A_JO : A_JE;
          gen_operands[1].b_select = B_RF;
          gen_operands[1].rf_read = row_k1[4:0];
          gen_operands[1].c_select = (row_step1 == 6'd0) ? C_NEG_ZERO : C_CHAIN;
          gen_writeback[1].valid = row_r1 < n;
        end
        // lane 0 update
        if (row_cycle >= 8'({n_free, 2'b00}) + 8'd1 && row_cycle < 8'({n_free, 2'b00}) + 8'd5) begin
          row_r0 = {count_group[2:0], 1'b0, 2'(row_cycle - 8'({n_free, 2'b00}) - 8'd1)};
          gen_operands[0].a_select = (phase == PH_START_X) ? A_ONE : A_STEP;
          gen_operands[0].a_negate = (phase == PH_START_X);
          gen_operands[0].b_select = B_RESULT;
          gen_operands[0].c_select = (phase == PH_START_X) ? C_POS_ZERO : C_V;
          gen_writeback[0].valid = row_r0 < n;
          gen_writeback[0].memory = MEM_V;
          gen_writeback[0].address = V_X + 9'(row_r0);
          gen_writeback[0].check = 1'b1;
          gen_v_read = (phase == PH_STEP_X);
          gen_v_address = V_X + 9'(row_r0);
        end
        // lane 1 update
        if (row_cycle >= 8'({n_free, 2'b00}) + 8'd5 && row_cycle < 8'({n_free, 2'b00}) + 8'd9) begin
          row_r1 = {count_group[2:0], 1'b1, 2'(row_cycle - 8'({n_free, 2'b00}) - 8'd5)};
          gen_operands[1].a_select = (phase == PH_START_X) ? A_ONE : A_STEP;
          gen_operands[1].a_negate = (phase == PH_START_X);
          gen_operands[1].b_select = B_RESULT;
          gen_operands[1].c_select = (phase == PH_START_X) ? C_POS_ZERO : C_V;
          gen_writeback[1].valid = row_r1 < n;
          gen_writeback[1].memory = MEM_V;
          gen_writeback[1].address = V_X + 9'(row_r1);
          gen_writeback[1].check = 1'b1;
          gen_v_read = (phase == PH_STEP_X);
          gen_v_address = V_X + 9'(row_r1);
        end
        gen_advance = 1'b1;
        gen_last = (count_group == 6'(n_groups - 3'd1)) && (row_cycle == row_group_cycles - 8'd1);
      end

      // SLACKS OF ALL CONSTRAINTS
      // Lane 1 loads -b one beat before lane 0 and ends with one more hold, so the scan sees the
      // four even slacks of a group before the four odd ones.
      PH_SCAN: begin
        if (count_beat == 7'd0) begin
          gen_v_read = 1'b1;
          gen_v_address = V_B + 9'(scan_odd);
          gen_operands[1].a_select = A_ZERO;
          gen_operands[1].b_select = B_NEG_ZERO;
          gen_operands[1].c_select = C_V;
          gen_operands[1].c_negate = 1'b1;
          gen_writeback[1].valid = scan_odd < m;
        end
        else if (count_beat == 7'd1) begin
          gen_v_read = 1'b1;
          gen_v_address = V_B + 9'(scan_even);
          gen_operands[1].a_select = A_ZERO;
          gen_operands[1].b_select = B_NEG_ZERO;
          gen_operands[1].c_select = C_CHAIN;
          gen_writeback[1].valid = scan_odd < m;
          gen_operands[0].a_select = A_ZERO;
          gen_operands[0].b_select = B_NEG_ZERO;
          gen_operands[0].c_select = C_V;
          gen_operands[0].c_negate = 1'b1;
          gen_writeback[0].valid = scan_even < m;
        end
        else if (count_beat < 7'(n) + 7'd2) begin
          gen_c_read = 1'b1;
          gen_c_macro = scan_pair[5:4];
          gen_c_address = {scan_pair[3:0], scan_j[4:0]};
          if (count_slot == 2'd0) begin
            gen_v_read = 1'b1;
            gen_v_address = V_X + 9'(scan_j);
          end
          gen_operands[0].a_select = A_CL;
          gen_operands[0].b_select = B_V;
          gen_operands[0].c_select = C_CHAIN;
          gen_writeback[0].valid = scan_even < m;
          gen_operands[1].a_select = A_CH;
          gen_operands[1].b_select = B_V;
          gen_operands[1].c_select = C_CHAIN;
          gen_writeback[1].valid = scan_odd < m;
          if (scan_j == n - 6'd1) begin
            gen_writeback[0].scan = 1'b1;
            gen_writeback[0].address = 9'(scan_even);
          end
        end
        else begin
          gen_operands[1].a_select = A_ZERO;
          gen_operands[1].b_select = B_NEG_ZERO;
          gen_operands[1].c_select = C_CHAIN;
          gen_writeback[1].valid = scan_odd < m;
          gen_writeback[1].scan = 1'b1;
          gen_writeback[1].address = 9'(scan_odd);
        end
        gen_advance = 1'b1;
        gen_last = (count_group == 6'(m_groups - 4'd1)) && (count_beat == 7'(n) + 7'd2) && (count_slot == 2'd3);
      end

      // NORMS AND s_p
      PH_NORMS: begin
        if (count_slot == 2'd0 && count_beat < 7'(n)) begin
          gen_operands[0].a_select = A_RF;
          gen_operands[0].b_select = B_RF;
          gen_operands[0].rf_read = count_beat[4:0];
          gen_operands[0].c_select = (count_beat == 7'd0) ? C_NEG_ZERO : C_CHAIN;
          gen_writeback[0].valid = 1'b1;
          gen_writeback[0].capture = (count_beat == 7'(n - 6'd1)) ? CAP_DD : CAP_NONE;
        end
        if (count_slot == 2'd1 && count_beat < 7'(n) && count_beat >= 7'(q)) begin
          gen_operands[0].a_select = A_RF;
          gen_operands[0].b_select = B_RF;
          gen_operands[0].rf_read = count_beat[4:0];
          gen_operands[0].c_select = (count_beat == 7'(q)) ? C_NEG_ZERO : C_CHAIN;
          gen_writeback[0].valid = 1'b1;
          gen_writeback[0].capture = (count_beat == 7'(n - 6'd1)) ? CAP_S2 : CAP_NONE;
        end
        if (count_slot == 2'd0) begin
          gen_v_read = 1'b1;
          gen_writeback[1].valid = 1'b1;
          if (count_beat == 7'd0) begin
            gen_v_address = V_B + 9'(p);
            gen_operands[1].a_select = A_ZERO;
            gen_operands[1].b_select = B_NEG_ZERO;
            gen_operands[1].c_select = C_V;
            gen_operands[1].c_negate = 1'b1;
          end
          else begin
            gen_v_address = V_X + 9'(count_beat - 7'd1);
            gen_c_read = 1'b1;
            gen_c_macro = p_pair[5:4];
            gen_c_address = {p_pair[3:0], 5'(count_beat - 7'd1)};
            gen_operands[1].a_select = p[0] ? A_CH : A_CL;
            gen_operands[1].b_select = B_V;
            gen_operands[1].c_select = C_CHAIN;
            gen_writeback[1].capture = (count_beat == 7'(n)) ? CAP_SP : CAP_NONE;
          end
        end
        gen_advance = 1'b1;
        gen_last = (count_beat == 7'(n)) && (count_slot == 2'd3);
      end

      // DEPENDENCE PRODUCT
      PH_DEPENDENCE: begin
        gen_operands[0].a_select = A_TOL;
        gen_operands[0].b_select = B_DD;
        gen_operands[0].c_select = C_NEG_ZERO;
        gen_writeback[0].valid = 1'b1;
        gen_writeback[0].capture = CAP_DEP;
        gen_advance = 1'b1;
        gen_last = 1'b1;
      end

      // BACK SUBSTITUTION, ONE DIVIDE EVERY 24 CYCLES
      // Each divide starts at count 4, r_j is written from count L+1 and the updates of the
      // rows above go out from count L+2, two a cycle (L the divide latency).
      PH_BACK: begin
        if (q != 6'd0) begin
          if (count_cycle == 8'd0 && back_j == q - 6'd1) begin
            gen_r_read[back_j[0]] = 1'b1;
            gen_r_address[back_j[0]] = {back_j[4:1], back_j[4:0]};
            gen_operands[0].rf_read = back_j[4:0];
            gen_action.code = ACT_DIVIDE_FIRST;
            gen_action.select = back_j[0];
          end
          if (count_cycle == 8'(DIVSQRT_LATENCY + 1)) begin
            op_build = '0;
            wb_build = '0;
            op_build.a_select = A_DIVSQRT;
            op_build.b_select = B_ONE;
            op_build.c_select = C_NEG_ZERO;
            wb_build.valid = 1'b1;
            wb_build.rf_write = 1'b1;
            wb_build.rf_word = back_j[4:0];
            if (back_j != 6'd0) begin
              gen_r_read[back_below[0]] = 1'b1;
              gen_r_address[back_below[0]] = {back_below[4:1], back_below[4:0]};
              gen_action.code = ACT_DIAGONAL;
              gen_action.select = back_below[0];
            end
            gen_operands[back_j[0]] = op_build;
            gen_writeback[back_j[0]] = wb_build;
          end
          if (count_cycle > 8'(DIVSQRT_LATENCY + 1) && count_cycle <= 8'(DIVSQRT_LATENCY + 17)) begin
            if (back_j >= 6'd1 + {back_pair[4:0], 1'b0}) begin
              op_build = '0;
              wb_build = '0;
              gen_r_read[back_i0[0]] = 1'b1;
              gen_r_address[back_i0[0]] = {back_i0[4:1], back_j[4:0]};
              op_build.a_select = A_ROOT_J;
              op_build.a_negate = 1'b1;
              op_build.b_select = back_i0[0] ? B_RO : B_RE;
              op_build.c_select = C_RF;
              op_build.rf_read = back_i0[4:0];
              wb_build.valid = 1'b1;
              wb_build.rf_write = 1'b1;
              wb_build.rf_word = back_i0[4:0];
              wb_build.capture = (back_pair == 6'd0) ? CAP_ACC : CAP_NONE;
              gen_operands[back_i0[0]] = op_build;
              gen_writeback[back_i0[0]] = wb_build;
            end
            if (back_j >= 6'd2 + {back_pair[4:0], 1'b0}) begin
              op_build = '0;
              wb_build = '0;
              gen_r_read[back_i1[0]] = 1'b1;
              gen_r_address[back_i1[0]] = {back_i1[4:1], back_j[4:0]};
              op_build.a_select = A_ROOT_J;
              op_build.a_negate = 1'b1;
              op_build.b_select = back_i1[0] ? B_RO : B_RE;
              op_build.c_select = C_RF;
              op_build.rf_read = back_i1[4:0];
              wb_build.valid = 1'b1;
              wb_build.rf_write = 1'b1;
              wb_build.rf_word = back_i1[4:0];
              gen_operands[back_i1[0]] = op_build;
              gen_writeback[back_i1[0]] = wb_build;
            end
          end
        end
        gen_advance = 1'b1;
        gen_last = (q == 6'd0) || ((back_j == 6'd0) && (count_cycle == 8'(DIVSQRT_LATENCY + 1)));
      end

      // RATIO SCAN FEED
      PH_RATIO: begin
        gen_v_read = 1'b1;
        gen_v_address = V_U + 9'(count_index);
        gen_operands[0].rf_read = count_index[4:0];
        gen_action.code = ACT_RATIO;
        gen_action.argument = 9'(count_index);
        gen_advance = 1'b1;
        gen_last = (count_index == q - 6'd1);
      end

      PH_T1: begin
        gen_v_read = (count_cycle == 8'd0);
        gen_v_address = V_U + 9'(ratio_slot);
        gen_operands[0].rf_read = ratio_slot;
        gen_action.code = (count_cycle == 8'd0) ? ACT_DIVIDE_T1 : ACT_NONE;
        gen_advance = 1'b1;
        gen_last = 1'b1;
      end

      // MULTIPLIERS, EIGHT READS THEN EIGHT WRITES
      PH_MULTIPLIERS: begin
        if (count_cycle < 8'd8 && count_index <= q) begin
          gen_v_read = 1'b1;
          gen_v_address = (count_index == q) ? V_U_PLUS : (V_U + 9'(count_index));
          gen_operands[0].a_select = A_STEP;
          gen_operands[0].a_negate = (count_index != q);
          gen_operands[0].b_select = (count_index == q) ? B_ONE : B_RF;
          gen_operands[0].rf_read = count_index[4:0];
          gen_operands[0].c_select = C_V;
          gen_writeback[0].valid = 1'b1;
          gen_writeback[0].memory = MEM_V;
          gen_writeback[0].address = (count_index == q) ? V_U_PLUS : (V_U + 9'(count_index));
          gen_writeback[0].clamp = 1'b1;
          gen_writeback[0].check = 1'b1;
        end
        gen_advance = 1'b1;
        gen_last = (count_index > q) && (count_cycle == 8'd15);
      end

      // ADD: COLUMN STREAM WITH THE RECURRENCE IN BETWEEN UNITS
      PH_ADD, PH_DROP_STREAM: begin
        if (stream_part == 3'd0) begin
          // waiting for the rotation, or loading its c and s at a unit boundary
          if (phase == PH_ADD && rec_want) begin
            rec_grant = 1'b1;
          end
          else if (!stream_done && ready_bits[stream_index]) begin
            if (!skip_bits[stream_index]) begin
              if (phase == PH_ADD) begin
                gen_r_read[0] = 1'b1;
                gen_r_read[1] = 1'b1;
                gen_r_address[0] = {SCRATCH_ROW_PAIR, stream_index};
                gen_r_address[1] = {SCRATCH_ROW_PAIR, stream_index};
              end
              else begin
                gen_v_read = 1'b1;
                gen_v_address = V_TABLE_C + 9'(stream_index);
                gen_r_read[1] = 1'b1;
                gen_r_address[1] = {SCRATCH_ROW_PAIR, stream_index};
              end
              gen_action.code = ACT_LOAD_ROTATION;
              gen_action.select = (phase == PH_DROP_STREAM);
              gen_action.argument = 9'(stream_bank);
            end
            gen_advance = 1'b1;
          end
        end
        else if (stream_part == 3'd1) begin
          op_build = '0;
          wb_build = '0;
          // final diagonal of a dropped row
          gen_v_read = 1'b1;
          gen_v_address = V_TABLE_H + 9'(stream_index);
          op_build.a_select = A_V;
          op_build.b_select = B_ONE;
          op_build.c_select = C_NEG_ZERO;
          wb_build.valid = 1'b1;
          wb_build.memory = MEM_R;
          wb_build.address = {stream_index[4:1], stream_index};
          wb_build.check = 1'b1;
          gen_advance = 1'b1;
          gen_operands[stream_index[0]] = op_build;
          gen_writeback[stream_index[0]] = wb_build;
        end
        else if (stream_part == 3'd2) begin
          if (stream_cycle == 3'd0 && phase == PH_ADD && rec_want) begin
            rec_grant = 1'b1;
          end
          else begin
            // column units: four products from the first column, then four FMAs with the second
            for (int l = 0; l < 2; l++) begin
              op_build = '0;
              wb_build = '0;
              first_is_mine = (rot_first[0] == 1'(l));
              if (stream_cycle[2] == 1'b0) begin
                gen_j_read[rot_first[0]] = 1'b1;
                gen_j_address[rot_first[0]] = {rot_first[4:1], stream_row};
                op_build.a_select = first_is_mine ? A_COS : A_SIN;
                op_build.a_negate = !first_is_mine;
                op_build.b_select = rot_first[0] ? B_JO : B_JE;
                op_build.c_select = C_NEG_ZERO;
              end
              else begin
                gen_j_read[rot_second[0]] = 1'b1;
                gen_j_address[rot_second[0]] = {rot_second[4:1], stream_row};
                op_build.a_select = first_is_mine ? A_SIN : A_COS;
                op_build.b_select = rot_second[0] ? B_JO : B_JE;
                op_build.c_select = C_CHAIN;
                wb_build.memory = MEM_J;
                wb_build.address = first_is_mine ? {rot_first[4:1], stream_row} : {rot_second[4:1], stream_row};
                wb_build.check = 1'b1;
              end
              op_build.bank = stream_bank;
              wb_build.valid = 6'(stream_row) < n;
              gen_operands[l] = op_build;
              gen_writeback[l] = wb_build;
            end
            gen_advance = 1'b1;
          end
        end
        else if (stream_part == 3'd3) begin
          op_build = '0;
          wb_build = '0;
          // finished row of a drop: products of the saved carries, then FMAs with the row below
          if (stream_cycle[2] == 1'b0) begin
            if (stream_index == drop_slot) begin
              gen_r_read[drop_slot[0]] = 1'b1;
              gen_r_address[drop_slot[0]] = {drop_slot[4:1], 5'(final_column + 6'd1)};
              op_build.a_select = drop_slot[0] ? A_RO : A_RE;
              op_build.b_select = drop_slot[0] ? B_RO : B_RE;
            end
            else begin
              gen_r_read[final_column[0]] = 1'b1;
              gen_r_address[final_column[0]] = {final_column[4:1], stream_index};
              op_build.a_select = final_column[0] ? A_RO : A_RE;
              op_build.b_select = final_column[0] ? B_RO : B_RE;
            end
            if (skip_bits[stream_index]) begin
              op_build.b_select = B_ONE;
              wb_build.memory = MEM_R;
              wb_build.address = {stream_index[4:1], final_column[4:0]};
              wb_build.check = 1'b1;
            end
            else begin
              op_build.a_select = A_COS;
            end
            op_build.c_select = C_NEG_ZERO;
          end
          else begin
            gen_r_read[rot_second[0]] = 1'b1;
            gen_r_address[rot_second[0]] = {rot_second[4:1], 5'(final_column + 6'd1)};
            op_build.a_select = A_SIN;
            op_build.b_select = rot_second[0] ? B_RO : B_RE;
            op_build.c_select = C_CHAIN;
            wb_build.memory = MEM_R;
            wb_build.address = {stream_index[4:1], final_column[4:0]};
            wb_build.check = 1'b1;
          end
          op_build.bank = stream_bank;
          wb_build.valid = (final_column <= 6'(drop_last)) && !(skip_bits[stream_index] && stream_cycle[2]);
          gen_advance = 1'b1;
          gen_operands[stream_index[0]] = op_build;
          gen_writeback[stream_index[0]] = wb_build;
        end
      end

      PH_ADD_FINISH: begin
        op_build = '0;
        wb_build = '0;
        gen_v_read = 1'b1;
        gen_v_address = V_U_PLUS;
        gen_action.code = ACT_MOVE;
        gen_action.argument = V_U + 9'(q);
        op_build.a_select = A_CARRIED;
        op_build.b_select = B_ONE;
        op_build.c_select = C_NEG_ZERO;
        wb_build.valid = 1'b1;
        wb_build.memory = MEM_R;
        wb_build.address = {q[4:1], q[4:0]};
        wb_build.check = 1'b1;
        gen_advance = 1'b1;
        gen_last = 1'b1;
        gen_operands[q[0]] = op_build;
        gen_writeback[q[0]] = wb_build;
      end

      // ACTIVE LIST AND MULTIPLIERS MOVE DOWN, ONE WORD EVERY TWO CYCLES
      // Move t (t >= 1) takes slot k + 1 + (t-1)/2, the multiplier first and the index second.
      // Reads go out on even cycles and the writes follow on even cycles too, four later.
      PH_DROP_LIST: begin
        if (count_cycle[0] == 1'b0 && move_number <= move_total) begin
          gen_v_read = 1'b1;
          if (move_number == 7'd0) begin
            gen_v_address = V_LIST + 9'(drop_slot);
            gen_action.code = ACT_CLEAR_ACTIVE;
          end
          else begin
            gen_v_address = move_source;
            gen_action.code = ACT_MOVE;
            gen_action.argument = move_target;
          end
        end
        gen_advance = 1'b1;
        gen_last = (count_cycle[0] == 1'b1) && (move_number == move_total);
      end

      // CARRIES FROM ROW k
      PH_DROP_LOAD: begin
        if (q >= 6'd2 && count_index <= 6'(drop_last)) begin
          op_build = '0;
          wb_build = '0;
          gen_r_read[drop_slot[0]] = 1'b1;
          gen_r_address[drop_slot[0]] = {drop_slot[4:1], 5'(count_index + 6'd1)};
          op_build.a_select = drop_slot[0] ? A_RO : A_RE;
          op_build.b_select = B_ONE;
          op_build.c_select = C_NEG_ZERO;
          wb_build.valid = 1'b1;
          wb_build.rf_write = 1'b1;
          wb_build.rf_word = count_index[4:0];
          gen_operands[count_index[0]] = op_build;
          gen_writeback[count_index[0]] = wb_build;
        end
        gen_advance = 1'b1;
        gen_last = (q < 6'd2) || (count_index >= 6'(drop_last));
      end

      // ROWS ABOVE k SHIFT LEFT FROM COLUMN k
      PH_DROP_SHIFT: begin
        if (!shift_empty) begin
          op_build = '0;
          wb_build = '0;
          gen_r_read[count_beat[0]] = 1'b1;
          gen_r_address[count_beat[0]] = {count_beat[4:1], 5'(count_index + 6'd1)};
          op_build.a_select = count_beat[0] ? A_RO : A_RE;
          op_build.b_select = B_ONE;
          op_build.c_select = C_NEG_ZERO;
          wb_build.valid = 1'b1;
          wb_build.memory = MEM_R;
          wb_build.address = {count_beat[4:1], count_index[4:0]};
          wb_build.check = 1'b1;
          gen_operands[count_beat[0]] = op_build;
          gen_writeback[count_beat[0]] = wb_build;
        end
        gen_advance = 1'b1;
        gen_last = shift_empty || ((count_beat == 7'(drop_slot) - 7'd1) && (count_index >= 6'(drop_last)));
      end

      // DROP RECURRENCE WITH THE CARRY SWEEP
      PH_DROP_ROTATE: begin
        if (rec_want) begin
          rec_grant = 1'b1;
        end
        sweep_issue_b = 1'b0;
        sweep_issue_a = 1'b0;
        // B and A only raise flags here, and their lane operations are built after stage 1.
        // B: the FMA that completes a carry (or copies the row below after a skip)
        // The first column of a row waits in its own slot and goes ahead of the queue, because
        // the recurrence needs it as X; only the row above's FMA for that column must precede it.
        b_from_urgent = sweep_urgent_valid
                        && (sweep_urgent.skip || mature(sweep_urgent.age))
                        && !(sweep_first_valid && sweep_first.row == sweep_urgent_above
                             && sweep_first.column <= sweep_urgent.column);
        b_entry = b_from_urgent ? sweep_urgent : sweep_head_entry;
        b_ready = b_from_urgent
                  || (sweep_queued && (b_entry.skip || mature(b_entry.age)));
        b_row = b_entry.row;
        b_column = b_entry.column;
        below_row = b_row + 5'd1;
        if (b_ready && !(rec_want && rec_use_lane[b_column[0]]) && !(rec_want && rec_use_r[below_row[0]])) begin
          sweep_issue_b = 1'b1;
          gen_r_read[below_row[0]] = 1'b1;
          gen_r_address[below_row[0]] = {below_row[4:1], 5'(b_column + 5'd1)};
        end
        // A: the product -s g_c
        // The first column of a row goes ahead of the rest of the row above as soon as c and s are
        // ready, because the recurrence waits for it as X. Its carry is the second column of the
        // row above, which must be six cycles old.
        lead_clear = (lead_row == drop_slot)
                     || ((sweep_pop_row[~lead_row[0]] == lead_row - 5'd1)
                         && (6'(sweep_pop_column[~lead_row[0]]) >= 6'(lead_row) + 6'd2)
                         && ((6'(sweep_pop_column[~lead_row[0]]) >= 6'(lead_row) + 6'd8)
                             || mature(sweep_pop_age[~lead_row[0]])));
        lead_want = !lead_done && ready_bits[lead_row] && !sweep_urgent_valid && lead_clear;
        a_row = lead_want ? lead_row : sweep_row;
        a_column = lead_want ? lead_row + 5'd2 : sweep_column;
        a_room = (sweep_count < 4'd7 || (sweep_count == 4'd7 && !sweep_push));
        if (lead_want || (!sweep_done && ready_bits[sweep_row] && lead_row > sweep_row && a_room)) begin
          if (lead_want) begin
            a_clear = 1'b1;
          end
          else if (sweep_first_valid && sweep_first.row == sweep_row - 5'd1) begin
            a_clear = 6'(sweep_first.column) >= 6'(sweep_column) + 6'd7;
          end
          else begin
            // Row i-1 pops its columns in order, so six pops above column c are as good as six cycles.
            a_clear = (sweep_row == drop_slot) || (sweep_pop_row[~sweep_row[0]] != sweep_row - 5'd1)
                      || (6'(sweep_pop_column[~sweep_row[0]]) >= 6'(sweep_column) + 6'd6)
                      || mature(sweep_pop_age[~sweep_row[0]]);
          end
          a_lane_free = !(rec_want && rec_use_lane[a_column[0]]) && !(sweep_issue_b && b_column[0] == a_column[0]);
          if (a_clear && (a_lane_free || skip_bits[a_row])) begin
            lead_issue = lead_want;
            sweep_issue_a = !lead_want;
            sweep_product = !skip_bits[a_row];
          end
        end
      end

      default: begin
      end
    endcase

    // the recurrence takes the lanes it asked for
    if (rec_grant) begin
      for (int l = 0; l < 2; l++) begin
        if (rec_use_lane[l]) begin
          gen_operands[l] = rec_operands[l];
          gen_writeback[l] = rec_writeback[l];
        end
        if (rec_r_read[l]) begin
          gen_r_read[l] = 1'b1;
          gen_r_address[l] = rec_r_address[l];
        end
      end
      if (rec_action.code != ACT_NONE) begin
        gen_action = rec_action;
        if (rec_action.code == ACT_FRESH || rec_action.code == ACT_CARRIED) begin
          gen_operands[0].rf_read = rec_operands[0].rf_read;
        end
      end
      if (rec_v_read) begin
        gen_v_read = 1'b1;
        gen_v_address = rec_v_address;
      end
    end
  end

  // ==========================================================================
  // RECURRENCE REQUESTS
  // ==========================================================================
  // The recurrence asks for one generator cycle at a time. In an add the column stream grants it
  // between units, in a drop every cycle it asks.

  // The pair data take their bank from a copy of rec_index[0], held inverted so that synthesis
  // keeps it apart, which leaves the request logic a light bank net.
  assign rec_bank = rec_index[0];
  assign rec_pair_bank = ~rec_bank_n;
  assign rec_fresh_row = rec_index + 5'd1;
  assign rec_next_row = rec_index + 5'd2;
  assign rec_step_next = rec_drop ? (rec_index + 5'd1) : (rec_index - 5'd1);
  assign rec_divsqrt_free_soon = (divsqrt_remaining <= 4'd10) && !divsqrt_start;
  assign rec_x_ready = (rec_index == drop_slot) || (x_valid && x_row_below == rec_index && mature(x_age));

  // the square of the fresh element is fetched for this rotation, or one ahead
  always_comb begin
    square_index = rec_index;
    square_wanted = 1'b0;
    if (!rec_done_all && !rec_need_carried_read) begin
      if (rec_state == REC_WAIT && rec_square_state[rec_bank] == 2'd0 && (rec_drop || (rec_carried_valid && !is_zero(rec_carried)))) begin
        square_wanted = 1'b1;
      end
      else if (rec_has_next && rec_state != REC_WAIT && rec_square_state[~rec_bank] == 2'd0) begin
        square_index = rec_step_next;
        square_wanted = 1'b1;
      end
    end
    square_bank = square_index[0];
    square_row = square_index + 5'd1;
  end

  always_comb begin
    rec_want = 1'b0;
    rec_use_lane[0] = 1'b0;
    rec_use_lane[1] = 1'b0;
    rec_use_r[0] = 1'b0;
    rec_use_r[1] = 1'b0;
    rec_operands[0] = '0;
    rec_operands[1] = '0;
    rec_writeback[0] = '0;
    rec_writeback[1] = '0;
    rec_action = '0;
    rec_r_read[0] = 1'b0;
    rec_r_read[1] = 1'b0;
    rec_r_address[0] = 9'd0;
    rec_r_address[1] = 9'd0;
    rec_v_read = 1'b0;
    rec_v_address = 9'd0;
    rec_issue_square = 1'b0;
    rec_issue_sum = 1'b0;
    rec_issue_products = 1'b0;
    rec_issue_cos = 1'b0;
    rec_issue_height = 1'b0;
    rec_issue_bx = 1'b0;
    rec_issue_wy = 1'b0;
    rec_issue_carried = 1'b0;
    rec_issue_below = 1'b0;

    if (rec_running) begin
      if (rec_drop && rec_wy_state == WY_CHAIN && rec_wy_timer == 2'd0) begin
        // a Y - b X, chained four cycles after -b X on lane 1
        rec_want = 1'b1;
        rec_issue_wy = 1'b1;
        rec_use_lane[1] = 1'b1;
        rec_use_r[rec_fresh_row[0]] = 1'b1;
        rec_r_read[rec_fresh_row[0]] = 1'b1;
        rec_r_address[rec_fresh_row[0]] = {rec_fresh_row[4:1], rec_next_row};
        rec_operands[1].a_select = A_SCALED_Y;
        rec_operands[1].b_select = rec_fresh_row[0] ? B_RO : B_RE;
        rec_operands[1].c_select = C_CHAIN;
        rec_operands[1].bank = rec_bank;
        rec_writeback[1].valid = 1'b1;
        rec_writeback[1].capture = CAP_WY;
      end
      else if (rec_drop && rec_tail_active && rec_tail_state == TAIL_RECIP && rec_state == REC_NEXT
          && divsqrt_remaining == 4'd4 && (rec_tail_index == drop_last || rec_wy_state == WY_READY)) begin
        // Drop: the products are generated three cycles ahead, so that their operand select
        // meets the reciprocal in its done cycle and the next diagonal is not delayed.
        rec_want = 1'b1;
        rec_issue_products = 1'b1;
        rec_use_lane[0] = 1'b1;
        rec_use_lane[1] = 1'b1;
        rec_operands[1].a_select = A_SCALED_Z;
        rec_operands[1].b_select = B_DIVSQRT;
        rec_operands[1].c_select = C_NEG_ZERO;
        rec_operands[1].bank = rec_tail_bank;
        rec_writeback[1].valid = 1'b1;
        rec_writeback[1].memory = MEM_R;
        rec_writeback[1].address = {SCRATCH_ROW_PAIR, rec_tail_index};
        rec_writeback[1].capture = CAP_SIN;
        rec_writeback[1].bank = rec_tail_bank;
        rec_operands[0].a_select = A_WY;
        rec_operands[0].b_select = B_DIVSQRT;
        rec_operands[0].c_select = C_NEG_ZERO;
        rec_operands[0].bank = rec_tail_bank;
        rec_writeback[0].valid = (rec_tail_index != drop_last);
        rec_writeback[0].capture = CAP_CARRIED;
      end
      else if (rec_need_carried_read) begin
        // first carried element: d_(n-1) in an add, g_k in a drop
        rec_want = 1'b1;
        rec_issue_carried = 1'b1;
        rec_action.code = ACT_CARRIED;
        rec_operands[0].rf_read = rec_carried_word;
      end
      else if (rec_tail_active && rec_tail_state == TAIL_PRODUCTS
               && (!rec_drop || rec_tail_index == drop_last || rec_wy_state == WY_READY)) begin
        rec_want = 1'b1;
        rec_issue_products = 1'b1;
        rec_use_lane[0] = 1'b1;
        rec_use_lane[1] = 1'b1;
        rec_operands[1].a_select = A_SCALED_Z;
        rec_operands[1].b_select = B_RI;
        rec_operands[1].c_select = C_NEG_ZERO;
        rec_operands[1].bank = rec_tail_bank;
        rec_writeback[1].valid = 1'b1;
        rec_writeback[1].memory = MEM_R;
        rec_writeback[1].address = {SCRATCH_ROW_PAIR, rec_tail_index};
        rec_writeback[1].capture = rec_drop ? CAP_SIN : CAP_NONE;
        rec_writeback[1].bank = rec_tail_bank;
        rec_operands[0].b_select = B_RI;
        rec_operands[0].c_select = C_NEG_ZERO;
        rec_operands[0].bank = rec_tail_bank;
        if (rec_drop) begin
          // next diagonal (a Y - b X) ri
          rec_operands[0].a_select = A_WY;
          rec_writeback[0].valid = (rec_tail_index != drop_last);
          rec_writeback[0].capture = CAP_CARRIED;
        end
        else begin
          rec_operands[0].a_select = A_SCALED_Y;
          rec_writeback[0].valid = 1'b1;
          rec_writeback[0].memory = MEM_R;
          rec_writeback[0].address = {SCRATCH_ROW_PAIR, rec_tail_index};
          rec_writeback[0].mark = 1'b1;
        end
      end
      else if (rec_tail_active && rec_tail_state == TAIL_COS) begin
        // drop: c into the table and the sweep bank
        rec_want = 1'b1;
        rec_issue_cos = 1'b1;
        rec_use_lane[0] = 1'b1;
        rec_operands[0].a_select = A_SCALED_Y;
        rec_operands[0].b_select = B_RI;
        rec_operands[0].c_select = C_NEG_ZERO;
        rec_operands[0].bank = rec_tail_bank;
        rec_writeback[0].valid = 1'b1;
        rec_writeback[0].memory = MEM_V;
        rec_writeback[0].address = V_TABLE_C + 9'(rec_tail_index);
        rec_writeback[0].capture = CAP_COS;
        rec_writeback[0].bank = rec_tail_bank;
        rec_writeback[0].mark = 1'b1;
      end
      else if (rec_tail_active && rec_tail_state == TAIL_HEIGHT) begin
        // drop: h into the table
        rec_want = 1'b1;
        rec_issue_height = 1'b1;
        rec_use_lane[1] = 1'b1;
        rec_operands[1].a_select = A_HEIGHT;
        rec_operands[1].b_select = B_ONE;
        rec_operands[1].c_select = C_NEG_ZERO;
        rec_writeback[1].valid = 1'b1;
        rec_writeback[1].memory = MEM_V;
        rec_writeback[1].address = V_TABLE_H + 9'(rec_tail_index);
      end
      else if (rec_state == REC_SCALED && rec_divsqrt_free_soon) begin
        // sum of squares, timed so that its square root starts when the unit is free
        rec_want = 1'b1;
        rec_issue_sum = 1'b1;
        rec_use_lane[0] = 1'b1;
        rec_operands[0].a_select = rec_drop ? A_SCALED_Y : A_SCALED_Z;
        rec_operands[0].b_select = rec_drop ? B_SCALED_Y : B_SCALED_Z;
        rec_operands[0].c_select = C_SQUARE;
        rec_operands[0].bank = rec_bank;
        rec_writeback[0].valid = 1'b1;
      end
      else if (rec_drop && rec_state == REC_NEXT && rec_skip_pending && rec_has_next) begin
        // skipped drop rotation: the next diagonal is H[i+1][i+1] as it was
        rec_want = 1'b1;
        rec_issue_below = 1'b1;
        rec_use_r[rec_fresh_row[0]] = 1'b1;
        rec_r_read[rec_fresh_row[0]] = 1'b1;
        rec_r_address[rec_fresh_row[0]] = {rec_fresh_row[4:1], rec_next_row};
        rec_action.code = ACT_CARRIED_BELOW;
        rec_action.select = rec_fresh_row[0];
      end
      else if (rec_drop && rec_state != REC_WAIT && !skip_bits[rec_index]
               && rec_has_next && rec_wy_state == WY_IDLE && rec_x_ready) begin
        // -b X for the next diagonal
        rec_want = 1'b1;
        rec_issue_bx = 1'b1;
        rec_use_lane[1] = 1'b1;
        rec_operands[1].a_select = A_SCALED_Z;
        rec_operands[1].a_negate = 1'b1;
        rec_operands[1].b_select = B_RF;
        rec_operands[1].rf_read = rec_fresh_row;
        rec_operands[1].c_select = C_NEG_ZERO;
        rec_operands[1].bank = rec_bank;
        rec_writeback[1].valid = 1'b1;
      end
      else if (square_wanted) begin
        // square of the fresh element, normalized
        rec_want = 1'b1;
        rec_issue_square = 1'b1;
        rec_use_lane[0] = 1'b1;
        rec_action.code = ACT_FRESH;
        rec_action.select = square_row[0];
        rec_action.argument = 9'(square_bank);
        rec_writeback[0].valid = 1'b1;
        rec_writeback[0].capture = CAP_SQUARE;
        rec_writeback[0].bank = square_bank;
        if (rec_drop) begin
          rec_use_r[square_row[0]] = 1'b1;
          rec_r_read[square_row[0]] = 1'b1;
          rec_r_address[square_row[0]] = {square_row[4:1], square_row};
          rec_operands[0].a_select = square_row[0] ? A_NORM_RO : A_NORM_RE;
          rec_operands[0].b_select = square_row[0] ? B_NORM_RO : B_NORM_RE;
        end
        else begin
          rec_operands[0].a_select = A_NORM_RF;
          rec_operands[0].b_select = B_NORM_RF;
          rec_operands[0].rf_read = square_index;
        end
        rec_operands[0].c_select = C_NEG_ZERO;
      end
    end
  end

  // ==========================================================================
  // PIPELINE REGISTERS
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int l = 0; l < 2; l++) begin
        j_read_enable_q[l] <= 1'b0;
        r_read_enable_q[l] <= 1'b0;
        for (int s = 0; s < 8; s++) begin
          stage_writeback[l][s] <= '0;
        end
      end
      h_enable_q <= 1'b0;
      c_enable_q <= 3'd0;
      v_read_q <= 1'b0;
      stage1_carry_issue <= 1'b0;
      stage1_product_issue <= 1'b0;
      stage1_action <= '0;
      stage2_action <= '0;
      stage3_action <= '0;
    end
    else begin
      for (int l = 0; l < 2; l++) begin
        j_read_enable_q[l] <= gen_j_read[l];
        r_read_enable_q[l] <= gen_r_read[l];
        stage_writeback[l][0] <= gen_writeback[l];
        stage_writeback[l][1] <= stage1_merged_writeback[l];
        for (int s = 2; s < 8; s++) begin
          stage_writeback[l][s] <= stage_writeback[l][s-1];
        end
      end
      h_enable_q <= gen_h_read;
      c_enable_q <= gen_c_read ? (3'd1 << gen_c_macro) : 3'd0;
      v_read_q <= gen_v_read;
      stage1_carry_issue <= sweep_issue_b;
      stage1_product_issue <= sweep_product;
      stage1_action <= gen_action;
      stage2_action <= stage1_action;
      stage3_action <= stage2_action;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      j_read_address_q[l] <= gen_j_address[l];
      r_read_address_q[l] <= gen_r_address[l];
    end
    stage1_operands <= gen_operands;
    stage1_carry_skip <= b_entry.skip;
    stage1_carry_row <= b_row;
    stage1_carry_column <= b_column;
    stage1_product_bank <= a_row[0];
    stage1_product_column <= a_column;
    stage2_operands <= stage1_merged_operands;
    stage3_operands <= stage2_operands;
    h_address_q <= gen_h_address;
    c_address_q <= gen_c_address;
    v_read_address_q <= gen_v_address;
    // the capture of C holds its last read, so the selected macro does too
    if (gen_c_read) begin
      stage1_c_macro <= gen_c_macro;
    end
    stage2_c_macro <= stage1_c_macro;
  end

  // SWEEP OPERATIONS AFTER STAGE 1
  // B and A of a drop take a lane only where the recurrence does not, so each lane gets at most one
  // of the three. Their issue decisions end late in the generator cycle, behind the recurrence's
  // requests, so they are registered as flags and the lane operations are built here instead.
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      merge_operands = stage1_operands[l];
      merge_writeback = stage_writeback[l][0];

      // B: the FMA that completes a carry, or the copy of the row below after a skip
      if (stage1_carry_issue && stage1_carry_column[0] == 1'(l)) begin
        merge_operands = '0;
        merge_writeback = '0;
        if (stage1_carry_skip) begin
          merge_operands.a_select = stage1_carry_row[0] ? A_RE : A_RO;
          merge_operands.b_select = B_ONE;
          merge_operands.c_select = C_NEG_ZERO;
        end
        else begin
          merge_operands.a_select = A_COS;
          merge_operands.b_select = stage1_carry_row[0] ? B_RE : B_RO;
          merge_operands.c_select = C_RF;
          merge_operands.rf_read = stage1_carry_column;
          merge_operands.bank = stage1_carry_row[0];
        end
        merge_writeback.valid = 1'b1;
        merge_writeback.rf_write = 1'b1;
        merge_writeback.rf_word = stage1_carry_column;
        merge_writeback.memory = MEM_R;
        merge_writeback.address = {stage1_carry_column[4:1], 5'(stage1_carry_row + 5'd1)};
      end

      // A: the product -s g_c
      if (stage1_product_issue && stage1_product_column[0] == 1'(l)) begin
        merge_operands = '0;
        merge_writeback = '0;
        merge_operands.a_select = A_SIN;
        merge_operands.a_negate = 1'b1;
        merge_operands.b_select = B_RF;
        merge_operands.rf_read = stage1_product_column;
        merge_operands.c_select = C_NEG_ZERO;
        merge_operands.bank = stage1_product_bank;
        merge_writeback.valid = 1'b1;
        merge_writeback.rf_write = 1'b1;
        merge_writeback.rf_word = stage1_product_column;
      end

      stage1_merged_operands[l] = merge_operands;
      stage1_merged_writeback[l] = merge_writeback;
    end

    // The recurrence's fresh and carried reads set the word of lane 0 over any operation there.
    if (stage1_action.code == ACT_FRESH || stage1_action.code == ACT_CARRIED) begin
      stage1_merged_operands[0].rf_read = stage1_operands[0].rf_read;
    end
  end

  assign wb[0] = stage_writeback[0][7];
  assign wb[1] = stage_writeback[1][7];
  assign stage2_writeback[0] = stage_writeback[0][2];
  assign stage2_writeback[1] = stage_writeback[1][2];

  // MACRO PORTS
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      j_read_enable[l] = j_read_enable_q[l];
      j_read_address[l] = j_read_address_q[l];
      r_read_enable[l] = r_read_enable_q[l];
      r_read_address[l] = r_read_address_q[l];
      j_write_enable[l] = j_write_q[l];
      j_write_address[l] = write_address_q[l];
      j_write_data[l] = write_data_q[l];
      r_write_enable[l] = r_write_q[l];
      r_write_address[l] = write_address_q[l];
      r_write_data[l] = write_data_q[l];
    end
    h_enable = h_enable_q;
    h_address = h_address_q;
    c_enable = c_enable_q;
    c_address = c_address_q;
    // a write owns the single port of V in its cycle
    v_enable = v_write_q | v_read_q;
    v_write_enable = v_write_q;
    v_address = v_write_q ? v_write_address_q : v_read_address_q;
    v_write_data = v_write_data_q;
  end

  // ==========================================================================
  // OPERAND SELECT (stage 3)
  // ==========================================================================

  assign lane_result[0] = lane0_result;
  assign lane_result[1] = lane1_result;

  // The selects are decoded in stage 2 into one flag for each source and lane, the C macro
  // included, so every operand bit is an AND-OR of registered flags and its sources.
  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      pick_a[l] <= 26'd1 << stage2_operands[l].a_select;
      pick_b[l] <= 19'd1 << stage2_operands[l].b_select;
      pick_c[l] <= 6'd1 << stage2_operands[l].c_select;
      pick_a_low[l] <= (stage2_operands[l].a_select == A_CL) ? (3'd1 << stage2_c_macro) : 3'd0;
      pick_a_high[l] <= (stage2_operands[l].a_select == A_CH) ? (3'd1 << stage2_c_macro) : 3'd0;
      pick_b_low[l] <= (stage2_operands[l].b_select == B_CL) ? (3'd1 << stage2_c_macro) : 3'd0;
      pick_b_high[l] <= (stage2_operands[l].b_select == B_CH) ? (3'd1 << stage2_c_macro) : 3'd0;
    end
  end

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      operands_t o;
      o = (l == 0) ? stage3_operands[0] : stage3_operands[1];
      operand_chain[l] = pick_c[l][C_CHAIN];

      operand_a[l] = ({32{pick_a[l][A_ONE]}} & FP_ONE)
                     | ({32{pick_a[l][A_JE]}} & j_read_data[0])
                     | ({32{pick_a[l][A_JO]}} & j_read_data[1])
                     | ({32{pick_a[l][A_RE]}} & r_read_data[0])
                     | ({32{pick_a[l][A_RO]}} & r_read_data[1])
                     | ({32{pick_a[l][A_HL]}} & h_read_data[31:0])
                     | ({32{pick_a[l][A_HH]}} & h_read_data[63:32])
                     | ({32{pick_a[l][A_V]}} & v_read_data)
                     | ({32{pick_a[l][A_RF]}} & rf_data[l])
                     | ({32{pick_a[l][A_NORM_RF]}} & normalized(rf_data[l]))
                     | ({32{pick_a[l][A_NORM_RE]}} & normalized(r_read_data[0]))
                     | ({32{pick_a[l][A_NORM_RO]}} & normalized(r_read_data[1]))
                     | ({32{pick_a[l][A_STEP]}} & step)
                     | ({32{pick_a[l][A_TOL]}} & tol_dependence)
                     | ({32{pick_a[l][A_COS]}} & rec_cos[o.bank])
                     | ({32{pick_a[l][A_SIN]}} & rec_sin[o.bank])
                     | ({32{pick_a[l][A_SCALED_Y]}} & rec_scaled_y[o.bank])
                     | ({32{pick_a[l][A_SCALED_Z]}} & rec_scaled_z[o.bank])
                     | ({32{pick_a[l][A_CARRIED]}} & rec_carried)
                     | ({32{pick_a[l][A_WY]}} & rec_wy)
                     | ({32{pick_a[l][A_DIVSQRT]}} & divsqrt_result)
                     | ({32{pick_a[l][A_ROOT_J]}} & root_j)
                     | ({32{pick_a[l][A_HEIGHT]}} & rec_height);
      operand_b[l] = ({32{pick_b[l][B_ONE]}} & FP_ONE)
                     | ({32{pick_b[l][B_NEG_ZERO]}} & FP_NEG_ZERO)
                     | ({32{pick_b[l][B_JE]}} & j_read_data[0])
                     | ({32{pick_b[l][B_JO]}} & j_read_data[1])
                     | ({32{pick_b[l][B_RE]}} & r_read_data[0])
                     | ({32{pick_b[l][B_RO]}} & r_read_data[1])
                     | ({32{pick_b[l][B_V]}} & v_read_data)
                     | ({32{pick_b[l][B_RF]}} & rf_data[l])
                     | ({32{pick_b[l][B_NORM_RF]}} & normalized(rf_data[l]))
                     | ({32{pick_b[l][B_NORM_RE]}} & normalized(r_read_data[0]))
                     | ({32{pick_b[l][B_NORM_RO]}} & normalized(r_read_data[1]))
                     | ({32{pick_b[l][B_RESULT]}} & lane_result[l])
                     | ({32{pick_b[l][B_DD]}} & dd)
                     | ({32{pick_b[l][B_RI]}} & rec_ri[o.bank])
                     | ({32{pick_b[l][B_SCALED_Y]}} & rec_scaled_y[o.bank])
                     | ({32{pick_b[l][B_SCALED_Z]}} & rec_scaled_z[o.bank])
                     | ({32{pick_b[l][B_DIVSQRT]}} & divsqrt_result);
      for (int k = 0; k < 3; k++) begin
        operand_a[l] = operand_a[l] | ({32{pick_a_low[l][k]}} & c_read_data[k][31:0])
                       | ({32{pick_a_high[l][k]}} & c_read_data[k][63:32]);
        operand_b[l] = operand_b[l] | ({32{pick_b_low[l][k]}} & c_read_data[k][31:0])
                       | ({32{pick_b_high[l][k]}} & c_read_data[k][63:32]);
      end
      // a chained addend is replaced in front of the lane, so its register holds -0 as before
      operand_c[l] = ({32{pick_c[l][C_NEG_ZERO] | pick_c[l][C_CHAIN]}} & FP_NEG_ZERO)
                     | ({32{pick_c[l][C_V]}} & v_read_data)
                     | ({32{pick_c[l][C_RF]}} & rf_data[l])
                     | ({32{pick_c[l][C_SQUARE]}} & rec_square_adjusted);

      operand_a[l][31] = operand_a[l][31] ^ o.a_negate;
      operand_c[l][31] = operand_c[l][31] ^ o.c_negate;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid_q[0] <= 1'b0;
      lane_valid_q[1] <= 1'b0;
    end
    else begin
      lane_valid_q[0] <= stage2_writeback[0].valid;
      lane_valid_q[1] <= stage2_writeback[1].valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      lane_a_q[l] <= operand_a[l];
      lane_b_q[l] <= operand_b[l];
      lane_c_q[l] <= operand_c[l];
      lane_chain_q[l] <= operand_chain[l];
    end
  end

  // The addend of a chained FMA comes from the lane's own result, so a chain link issues
  // exactly four cycles after the one before.
  assign lane0_valid = lane_valid_q[0];
  assign lane0_a = lane_a_q[0];
  assign lane0_b = lane_b_q[0];
  assign lane0_c = lane_chain_q[0] ? lane0_result : lane_c_q[0];
  assign lane1_valid = lane_valid_q[1];
  assign lane1_a = lane_a_q[1];
  assign lane1_b = lane_b_q[1];
  assign lane1_c = lane_chain_q[1] ? lane1_result : lane_c_q[1];

  // ==========================================================================
  // WRITE-BACK (result cycle)
  // ==========================================================================

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      result_clamped[l] = lane_result[l];
      if (wb[l].clamp && lane_result[l][31]) begin
        result_clamped[l] = 32'd0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int l = 0; l < 2; l++) begin
        j_write_q[l] <= 1'b0;
        r_write_q[l] <= 1'b0;
      end
      v_write_q <= 1'b0;
    end
    else begin
      for (int l = 0; l < 2; l++) begin
        j_write_q[l] <= wb[l].valid && wb[l].memory == MEM_J;
        r_write_q[l] <= wb[l].valid && wb[l].memory == MEM_R;
      end
      v_write_q <= (wb[0].valid && wb[0].memory == MEM_V) || (wb[1].valid && wb[1].memory == MEM_V)
                   || stage3_action.code == ACT_MOVE || phase == PH_SET_P;
    end
  end

  // One address and data register for each lane serves both J and R, since
  // only the write enables tell the two apart.
  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      write_address_q[l] <= wb[l].address;
      write_data_q[l] <= lane_result[l];
    end
    if (stage3_action.code == ACT_MOVE) begin
      v_write_address_q <= stage3_action.argument;
      v_write_data_q <= v_read_data;
    end
    else if (phase == PH_SET_P) begin
      v_write_address_q <= (count_cycle == 8'd0) ? V_U_PLUS : (V_LIST + 9'(q));
      v_write_data_q <= (count_cycle == 8'd0) ? 32'd0 : {25'd0, p};
    end
    else if (wb[1].valid && wb[1].memory == MEM_V) begin
      v_write_address_q <= wb[1].address;
      v_write_data_q <= result_clamped[1];
    end
    else begin
      v_write_address_q <= wb[0].address;
      v_write_data_q <= result_clamped[0];
    end
  end

  // SCAN PORT
  // The inputs are registered here, because the scan classifies and scales them at once. The
  // source and the active test are decided a cycle ahead, since the active set never changes
  // while slacks come out.
  logic        feed_valid;
  logic [6:0]  feed_index;
  logic [31:0] feed_a;
  logic [31:0] feed_b;
  logic        feed_ratio;
  logic        feed_lane [2];
  logic        feed_inactive [2];
  writeback_t [1:0] stage6_writeback;

  assign stage6_writeback[0] = stage_writeback[0][6];
  assign stage6_writeback[1] = stage_writeback[1][6];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      feed_ratio <= 1'b0;
      for (int l = 0; l < 2; l++) begin
        feed_lane[l] <= 1'b0;
        feed_inactive[l] <= 1'b0;
      end
    end
    else begin
      feed_ratio <= stage2_action.code == ACT_RATIO;
      for (int l = 0; l < 2; l++) begin
        feed_lane[l] <= stage6_writeback[l].valid && stage6_writeback[l].scan;
        feed_inactive[l] <= !active[stage6_writeback[l].address[6:0]];
      end
    end
  end

  always_comb begin
    feed_valid = 1'b0;
    feed_index = 7'd0;
    feed_a = lane0_result;
    feed_b = rf_data[0];
    if (feed_ratio) begin
      feed_valid = 1'b1;
      feed_index = stage3_action.argument[6:0];
      feed_a = v_read_data;
    end
    else if (feed_lane[0]) begin
      feed_valid = feed_inactive[0];
      feed_index = wb[0].address[6:0];
      feed_a = lane0_result;
    end
    else if (feed_lane[1]) begin
      feed_valid = feed_inactive[1];
      feed_index = wb[1].address[6:0];
      feed_a = lane1_result;
    end
  end

  assign scan_threshold = tol_violation;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_in_valid <= 1'b0;
      scan_in_index <= 7'd0;
      scan_in_a <= 32'd0;
      scan_in_b <= 32'd0;
    end
    else begin
      scan_in_valid <= feed_valid;
      if (feed_valid) begin
        scan_in_index <= feed_index;
        scan_in_a <= feed_a;
        scan_in_b <= feed_b;
      end
    end
  end

  // ==========================================================================
  // DIVIDE AND SQUARE ROOT CONTROL
  // ==========================================================================

  // Every source has its own select, taken from a register, so the operand registers see an AND-OR.
  // The selects of t2, the back substitution and the square root are decided a cycle early.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ds_from_t2 <= 1'b0;
      ds_from_back <= 1'b0;
      ds_from_sum <= 1'b0;
      ds_from_first <= 1'b0;
      ds_from_t1 <= 1'b0;
    end
    else begin
      ds_from_t2 <= drain_end && phase_after == PH_T2 && !dependent_now;
      ds_from_back <= (phase == PH_BACK) && (q != 6'd0) && (count_cycle == 8'(BACK_FRAME_END - 1));
      ds_from_sum <= rec_running && rec_state == REC_SUM && rec_timer == 4'd1;
      ds_from_first <= stage2_action.code == ACT_DIVIDE_FIRST;
      ds_from_t1 <= stage2_action.code == ACT_DIVIDE_T1;
    end
  end

  assign rec_recip_start = rec_running && rec_state == REC_ROOT && divsqrt_done;
  assign ds_start = ds_from_t2 | ds_from_first | ds_from_back | ds_from_t1 | ds_from_sum | rec_recip_start;
  assign ds_op = {ds_from_sum, rec_recip_start};
  assign ds_a = ({32{ds_from_t2}} & {~s_p[31], s_p[30:0]})
                | ({32{ds_from_first}} & rf_data[0])
                | ({32{ds_from_back}} & back_acc)
                | ({32{ds_from_t1}} & v_read_data)
                | ({32{ds_from_sum}} & lane0_result);
  assign ds_b = ({32{ds_from_t2}} & s2)
                | ({32{ds_from_first}} & (stage3_action.select ? r_read_data[1] : r_read_data[0]))
                | ({32{ds_from_back}} & diagonal_hold)
                | ({32{ds_from_t1}} & rf_data[0])
                | ({32{rec_recip_start}} & divsqrt_result);

  // The operands are registered here, because the unit's first stage decodes them at once.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divsqrt_start <= 1'b0;
      divsqrt_op <= 2'd0;
      divsqrt_a <= 32'd0;
      divsqrt_b <= 32'd0;
    end
    else begin
      divsqrt_start <= ds_start;
      if (ds_start) begin
        divsqrt_op <= ds_op;
        divsqrt_a <= ds_a;
        divsqrt_b <= ds_b;
      end
    end
  end

  // cycles until the unit is done, counted from the registered start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divsqrt_remaining <= 4'd0;
    end
    else if (divsqrt_start) begin
      divsqrt_remaining <= 4'(DIVSQRT_LATENCY);
    end
    else if (divsqrt_remaining != 4'd0) begin
      divsqrt_remaining <= divsqrt_remaining - 4'd1;
    end
  end

  // ==========================================================================
  // SCALAR CAPTURES
  // ==========================================================================
  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      if (wb[l].valid) begin
        case (wb[l].capture)
          CAP_DD:      dd <= lane_result[l];
          CAP_S2:      s2 <= lane_result[l];
          CAP_SP:      s_p <= lane_result[l];
          CAP_DEP:     dependence <= lane_result[l];
          CAP_WY:      rec_wy <= lane_result[l];
          CAP_COS:     rec_cos[wb[l].bank] <= lane_result[l];
          CAP_SIN:     rec_sin[wb[l].bank] <= lane_result[l];
          CAP_ACC:     back_acc <= lane_result[l];
          default: begin
          end
        endcase
      end
    end
    if (stage3_action.code == ACT_LOAD_ROTATION) begin
      rec_cos[stage3_action.argument[0]] <= stage3_action.select ? v_read_data : r_read_data[0];
      rec_sin[stage3_action.argument[0]] <= r_read_data[1];
    end
    if (stage3_action.code == ACT_DIAGONAL) begin
      diagonal_hold <= stage3_action.select ? r_read_data[1] : r_read_data[0];
    end
    if (phase == PH_BACK && divsqrt_done) begin
      root_j <= divsqrt_result;
    end
    if (phase == PH_T2 && divsqrt_done) begin
      t2 <= divsqrt_result;
    end
    if (phase == PH_T1 && divsqrt_done) begin
      t1 <= divsqrt_result;
      t2_le_t1 <= ordered_le(t2, divsqrt_result);
    end
  end

  // ==========================================================================
  // RECURRENCE
  // ==========================================================================

  // drop: the pair of the next rotation, scaled as its diagonal comes out of the lane

  always_comb begin
    next_e = (exponent_of(lane0_result) > exponent_of(rec_fresh[rec_bank_n])) ? exponent_of(lane0_result)
                                                                              : exponent_of(rec_fresh[rec_bank_n]);
    next_scale_now = wb[0].valid && wb[0].capture == CAP_CARRIED && rec_has_next
                     && rec_square_state[~rec_bank] == 2'd2 && !is_zero(rec_fresh[rec_bank_n]);
  end

  // the pair: y stays, z is zeroed
  always_comb begin
    if (rec_drop) begin
      rec_y = rec_carried;
      rec_z = rec_fresh[rec_pair_bank];
    end
    else begin
      rec_y = rec_fresh[rec_pair_bank];
      rec_z = rec_carried;
    end
    rec_e = (exponent_of(rec_y) > exponent_of(rec_z)) ? exponent_of(rec_y) : exponent_of(rec_z);
    rec_skip = is_zero(rec_z);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_running <= 1'b0;
      rec_drop <= 1'b0;
      rec_index <= 5'd0;
      rec_bank_n <= 1'b1;
      rec_last <= 5'd0;
      rec_has_next <= 1'b0;
      rec_state <= REC_WAIT;
      rec_square_state[0] <= 2'd0;
      rec_square_state[1] <= 2'd0;
      rec_carried_valid <= 1'b0;
      rec_need_carried_read <= 1'b0;
      rec_tail_active <= 1'b0;
      rec_tail_state <= TAIL_RECIP;
      rec_skip_pending <= 1'b0;
      rec_recip_pending <= 1'b0;
      rec_wy_state <= WY_IDLE;
      rec_done_all <= 1'b0;
      rec_started <= 1'b0;
      rec_timer <= 4'd0;
      skip_bits <= 32'd0;
      ready_bits <= 32'd0;
      perf_max_rotation_cycles <= 8'd0;
      rec_carried <= 32'd0;
      rec_height <= 32'd0;
      rec_shift <= 9'sd0;
      rec_square_adjusted <= 32'd0;
      rec_tail_index <= 5'd0;
      rec_tail_bank <= 1'b0;
      rec_carried_word <= 5'd0;
      rec_wy_timer <= 2'd0;
      rec_last_start <= 12'd0;
      for (int b = 0; b < 2; b++) begin
        rec_fresh[b] <= 32'd0;
        rec_square[b] <= 32'd0;
        rec_scaled_y[b] <= 32'd0;
        rec_scaled_z[b] <= 32'd0;
        rec_ri[b] <= 32'd0;
      end
    end
    else begin
      if (phase == PH_IDLE && start) begin
        perf_max_rotation_cycles <= 8'd0;
      end

      // c and s written
      for (int l = 0; l < 2; l++) begin
        if (wb[l].valid && wb[l].mark) begin
          ready_bits[wb[l].address[4:0]] <= 1'b1;
        end
      end

      // START OF AN ADD OR A DROP
      if (rec_begin) begin
        rec_running <= 1'b1;
        rec_drop <= rec_begin_drop;
        rec_index <= rec_begin_drop ? drop_slot : 5'(n - 6'd2);
        rec_bank_n <= rec_begin_drop ? !drop_slot[0] : !n[0];
        rec_last <= rec_begin_drop ? drop_last : 5'(q);
        rec_has_next <= rec_begin_drop ? (drop_slot != drop_last) : (5'(n - 6'd2) != 5'(q));
        rec_state <= REC_WAIT;
        rec_square_state[0] <= 2'd0;
        rec_square_state[1] <= 2'd0;
        rec_carried_valid <= 1'b0;
        rec_need_carried_read <= 1'b1;
        rec_carried_word <= rec_begin_drop ? drop_slot : 5'(n - 6'd1);
        rec_tail_active <= 1'b0;
        rec_skip_pending <= 1'b0;
        rec_wy_state <= WY_IDLE;
        rec_started <= 1'b0;
        skip_bits <= 32'd0;
        ready_bits <= 32'd0;
        rec_done_all <= rec_begin_empty;
      end
      else if (rec_running) begin
        // first carried element
        if (rec_grant && rec_issue_carried) begin
          rec_need_carried_read <= 1'b0;
        end
        if (stage3_action.code == ACT_CARRIED) begin
          rec_carried <= rf_data[0];
          rec_carried_valid <= 1'b1;
        end

        // fresh elements and their squares
        if (rec_grant && rec_issue_square) begin
          rec_square_state[square_bank] <= 2'd1;
        end
        if (stage3_action.code == ACT_FRESH) begin
          if (rec_drop) begin
            rec_fresh[stage3_action.argument[0]] <= stage3_action.select ? r_read_data[1] : r_read_data[0];
          end
          else begin
            rec_fresh[stage3_action.argument[0]] <= rf_data[0];
          end
        end
        if (wb[0].valid && wb[0].capture == CAP_SQUARE) begin
          rec_square[wb[0].bank] <= lane0_result;
          rec_square_state[wb[0].bank] <= 2'd2;
        end

        // pair complete: skip it or scale it
        // An add skips on its carried element alone, a drop needs the fresh element read first.
        if (rec_state == REC_WAIT && rec_carried_valid && !rec_done_all
            && (rec_square_state[rec_bank] == 2'd2 || (!rec_drop && rec_skip))) begin
          if (rec_drop || !rec_skip) begin
            rec_square_state[rec_bank] <= 2'd0;
          end
          if (rec_skip) begin
            skip_bits[rec_index] <= 1'b1;
            ready_bits[rec_index] <= 1'b1;
            if (rec_drop) begin
              rec_height <= rec_carried;
              rec_tail_active <= 1'b1;
              rec_tail_state <= TAIL_HEIGHT;
              rec_tail_index <= rec_index;
              rec_carried_valid <= 1'b0;
              rec_skip_pending <= 1'b1;
              rec_state <= REC_NEXT;
            end
            else begin
              // the carried element becomes d_(j-1) as it was
              rec_carried_valid <= 1'b0;
              rec_need_carried_read <= 1'b1;
              rec_carried_word <= rec_index;
              if (!rec_has_next) begin
                rec_done_all <= 1'b1;
              end
              else begin
                rec_index <= rec_step_next;
                rec_bank_n <= !rec_step_next[0];
                rec_has_next <= rec_step_next != rec_last;
              end
            end
          end
          else begin
            rec_shift <= rec_e;
            rec_scaled_y[rec_pair_bank] <= scaled_by_larger(rec_y, rec_z);
            rec_scaled_z[rec_pair_bank] <= scaled_by_larger(rec_z, rec_y);
            rec_square_adjusted <= matched_square(rec_square[rec_pair_bank], rec_fresh[rec_pair_bank], rec_carried);
            rec_state <= REC_SCALED;
          end
        end

        // sum of squares issued: the start of this rotation
        if (rec_grant && rec_issue_sum) begin
          rec_state <= REC_SUM;
          rec_timer <= 4'd7;
          if (rec_started && (clock_count - rec_last_start) > 12'(perf_max_rotation_cycles)) begin
            perf_max_rotation_cycles <= 8'(clock_count - rec_last_start);
          end
          rec_started <= 1'b1;
          rec_last_start <= clock_count;
        end
        if (rec_state == REC_STARTING) begin
          rec_state <= REC_ROOT;
        end
        if (rec_state == REC_SUM) begin
          if (rec_timer == 4'd0) begin
            rec_state <= REC_STARTING;
          end
          else begin
            rec_timer <= rec_timer - 4'd1;
          end
        end

        // square root done: h, and the reciprocal starts
        if (rec_state == REC_ROOT && divsqrt_done) begin
          rec_tail_active <= 1'b1;
          rec_tail_state <= TAIL_RECIP;
          rec_tail_index <= rec_index;
          rec_tail_bank <= rec_bank;
          rec_height <= scale(divsqrt_result, 11'(rec_shift));
          if (rec_drop) begin
            rec_state <= REC_NEXT;
            rec_carried_valid <= 1'b0;
          end
          else begin
            rec_carried <= scale(divsqrt_result, 11'(rec_shift));
            rec_state <= REC_WAIT;
            if (!rec_has_next) begin
              rec_done_all <= 1'b1;
            end
            else begin
              rec_index <= rec_step_next;
              rec_bank_n <= !rec_step_next[0];
              rec_has_next <= rec_step_next != rec_last;
            end
          end
        end

        // tail of a rotation
        if (rec_recip_start) begin
          rec_recip_pending <= 1'b1;
        end
        if (rec_recip_pending && divsqrt_done) begin
          rec_recip_pending <= 1'b0;
          rec_ri[rec_tail_bank] <= divsqrt_result;
          if (rec_tail_state == TAIL_RECIP) begin
            rec_tail_state <= TAIL_PRODUCTS;
          end
        end
        if (rec_grant && rec_issue_products) begin
          if (rec_drop) begin
            rec_tail_state <= TAIL_COS;
          end
          else begin
            rec_tail_active <= 1'b0;
          end
        end
        if (rec_grant && rec_issue_cos) begin
          rec_tail_state <= TAIL_HEIGHT;
        end
        if (rec_grant && rec_issue_height) begin
          rec_tail_active <= 1'b0;
        end

        // drop: the next diagonal
        if (rec_grant && rec_issue_below) begin
          rec_skip_pending <= 1'b0;
        end
        if (stage3_action.code == ACT_CARRIED_BELOW) begin
          rec_carried <= stage3_action.select ? r_read_data[1] : r_read_data[0];
          rec_carried_valid <= 1'b1;
        end
        if (wb[0].valid && wb[0].capture == CAP_CARRIED) begin
          rec_carried <= lane0_result;
          rec_carried_valid <= 1'b1;
        end
        if (rec_drop && rec_state == REC_NEXT && !rec_tail_active && next_scale_now) begin
          // the next diagonal arrives and its pair is scaled in the same cycle
          rec_carried <= lane0_result;
          rec_carried_valid <= 1'b1;
          rec_wy_state <= WY_IDLE;
          rec_skip_pending <= 1'b0;
          rec_index <= rec_step_next;
          rec_bank_n <= !rec_step_next[0];
          rec_has_next <= rec_step_next != rec_last;
          rec_square_state[~rec_bank] <= 2'd0;
          rec_shift <= next_e;
          rec_scaled_y[rec_bank_n] <= scaled_by_larger(lane0_result, rec_fresh[rec_bank_n]);
          rec_scaled_z[rec_bank_n] <= scaled_by_larger(rec_fresh[rec_bank_n], lane0_result);
          rec_square_adjusted <= matched_square(rec_square[rec_bank_n], rec_fresh[rec_bank_n], lane0_result);
          rec_state <= REC_SCALED;
        end
        else if (rec_drop && rec_state == REC_NEXT && !rec_tail_active && (rec_carried_valid || !rec_has_next)) begin
          rec_wy_state <= WY_IDLE;
          rec_skip_pending <= 1'b0;
          rec_state <= REC_WAIT;
          if (!rec_has_next) begin
            rec_done_all <= 1'b1;
          end
          else begin
            rec_index <= rec_step_next;
            rec_bank_n <= !rec_step_next[0];
            rec_has_next <= rec_step_next != rec_last;
          end
        end

        // drop: -b X, then a Y - b X
        if (rec_grant && rec_issue_bx) begin
          rec_wy_state <= WY_CHAIN;
          rec_wy_timer <= 2'd3;
        end
        if (rec_wy_state == WY_CHAIN && rec_wy_timer != 2'd0) begin
          rec_wy_timer <= rec_wy_timer - 2'd1;
        end
        if (rec_grant && rec_issue_wy) begin
          rec_wy_state <= WY_WAIT;
        end
        if (wb[1].valid && wb[1].capture == CAP_WY) begin
          rec_wy_state <= WY_READY;
        end

        if (rec_done_all && !rec_tail_active && !rec_need_carried_read && (rec_carried_valid || rec_drop)
            && rec_state != REC_SUM && rec_state != REC_STARTING && rec_state != REC_ROOT) begin
          rec_running <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // COLUMN STREAM
  // ==========================================================================

  assign stream_units = 4'((n + 6'd3) >> 2);
  assign row_columns = drop_last - stream_index;
  assign row_units = 4'((6'(row_columns) + 6'd3) >> 2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_index <= 5'd0;
      stream_part <= 3'd0;
      stream_unit <= 4'd0;
      stream_cycle <= 3'd0;
      stream_bank <= 1'b0;
    end
    else if (phase == PH_DRAIN && drain_count == 5'd0 && phase_after == PH_ADD) begin
      stream_index <= 5'(n - 6'd2);
      stream_part <= 3'd0;
      stream_unit <= 4'd0;
      stream_cycle <= 3'd0;
      stream_bank <= 1'b0;
    end
    else if (phase == PH_DRAIN && drain_count == 5'd0 && phase_after == PH_DROP_STREAM) begin
      stream_index <= drop_slot;
      stream_part <= 3'd0;
      stream_unit <= 4'd0;
      stream_cycle <= 3'd0;
      stream_bank <= 1'b0;
    end
    else if ((phase == PH_ADD || phase == PH_DROP_STREAM) && gen_advance && !stream_done) begin
      case (stream_part)
        3'd0: begin
          if (phase == PH_DROP_STREAM) begin
            stream_part <= 3'd1;
          end
          else if (!skip_bits[stream_index]) begin
            stream_part <= 3'd2;
          end
        end
        3'd1: begin
          if (!skip_bits[stream_index]) begin
            stream_part <= 3'd2;
          end
          else if (stream_index < drop_last) begin
            stream_part <= 3'd3;
          end
        end
        3'd2: begin
          stream_cycle <= stream_cycle + 3'd1;
          if (stream_cycle == 3'd7) begin
            stream_unit <= stream_unit + 4'd1;
            if (stream_unit == stream_units - 4'd1) begin
              stream_unit <= 4'd0;
              if (phase == PH_DROP_STREAM && stream_index < drop_last) begin
                stream_part <= 3'd3;
              end
            end
          end
        end
        default: begin
          stream_cycle <= stream_cycle + 3'd1;
          if (stream_cycle == 3'd7) begin
            stream_unit <= stream_unit + 4'd1;
            if (stream_unit == row_units - 4'd1) begin
              stream_unit <= 4'd0;
            end
          end
        end
      endcase
      if (stream_next) begin
        stream_part <= 3'd0;
        stream_unit <= 4'd0;
        stream_cycle <= 3'd0;
        stream_bank <= ~stream_bank;
        if (phase == PH_ADD) begin
          stream_index <= stream_index - 5'd1;
        end
        else begin
          stream_index <= stream_index + 5'd1;
        end
      end
    end
  end

  always_comb begin
    stream_next = 1'b0;
    if ((phase == PH_ADD || phase == PH_DROP_STREAM) && gen_advance && !stream_done) begin
      case (stream_part)
        3'd0: stream_next = (phase == PH_ADD) && skip_bits[stream_index];
        3'd1: stream_next = skip_bits[stream_index] && !(stream_index < drop_last);
        3'd2: stream_next = (stream_cycle == 3'd7) && (stream_unit == stream_units - 4'd1)
                            && !(phase == PH_DROP_STREAM && stream_index < drop_last);
        default: stream_next = (stream_cycle == 3'd7) && (stream_unit == row_units - 4'd1);
      endcase
    end
  end

  always_comb begin
    stream_done = 1'b0;
    if (phase == PH_ADD) begin
      stream_done = (q + 6'd1 >= n) || (6'(stream_index) < q) || (stream_index == 5'd31);
    end
    if (phase == PH_DROP_STREAM) begin
      stream_done = (q < 6'd2) || (stream_index > drop_last);
    end
  end

  // ==========================================================================
  // CARRY SWEEP
  // ==========================================================================
  // The oldest entry sits in a register of its own and the others wait in a ring behind it, so a
  // pop reloads only that register and the ring pointers.
  function automatic logic [2:0] older(input logic [2:0] age);
    return (age == 3'd7) ? 3'd7 : age + 3'd1;
  endfunction

  function automatic logic [$bits(sweep_entry_t)-1:0] aged(input logic [$bits(sweep_entry_t)-1:0] entry);
    return {entry[$bits(sweep_entry_t)-1:3], older(entry[2:0])};
  endfunction

  assign sweep_first = sweep_queued ? sweep_head_entry : sweep_staged;
  assign sweep_first_valid = sweep_queued || sweep_push;
  assign sweep_count_next = sweep_pop ? (sweep_count + 4'(sweep_push) - 4'd1) : (sweep_count + 4'(sweep_push));
  assign sweep_pop = sweep_issue_b && !b_from_urgent;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_count <= 4'd0;
      sweep_queued <= 1'b0;
      sweep_urgent_above <= 5'd0;
      sweep_row <= 5'd0;
      sweep_column <= 5'd0;
      sweep_done <= 1'b1;
      lead_row <= 5'd0;
      lead_done <= 1'b1;
      x_valid <= 1'b0;
      x_row_below <= 5'd0;
      x_age <= 3'd0;
      sweep_pop_age[0] <= 3'd7;
      sweep_pop_age[1] <= 3'd7;
      sweep_pop_row[0] <= 5'd0;
      sweep_pop_row[1] <= 5'd0;
      sweep_pop_column[0] <= 5'd0;
      sweep_pop_column[1] <= 5'd0;
      for (int e = 0; e < 8; e++) begin
        sweep_ring[e] <= '0;
      end
      sweep_head_entry <= '0;
      sweep_read <= 3'd0;
      sweep_write <= 3'd0;
      sweep_push <= 1'b0;
      sweep_staged <= '0;
      sweep_urgent_valid <= 1'b0;
      sweep_urgent <= '0;
    end
    else if (phase == PH_DRAIN && drain_count == 5'd0 && phase_after == PH_DROP_ROTATE) begin
      sweep_count <= 4'd0;
      sweep_queued <= 1'b0;
      sweep_read <= 3'd0;
      sweep_write <= 3'd0;
      sweep_row <= drop_slot;
      sweep_column <= drop_slot + 5'd3;
      sweep_done <= (q < 6'd2) || (6'(drop_slot) + 6'd3 > 6'(drop_last));
      lead_row <= drop_slot;
      lead_done <= (q < 6'd2) || (6'(drop_slot) + 6'd2 > 6'(drop_last));
      x_valid <= 1'b0;
      sweep_pop_age[0] <= 3'd7;
      sweep_pop_age[1] <= 3'd7;
      sweep_pop_row[0] <= 5'd31;
      sweep_pop_row[1] <= 5'd31;
      sweep_push <= 1'b0;
      sweep_urgent_valid <= 1'b0;
    end
    else if (phase == PH_DROP_ROTATE) begin
      sweep_urgent <= aged(sweep_urgent);
      sweep_pop_age[0] <= older(sweep_pop_age[0]);
      sweep_pop_age[1] <= older(sweep_pop_age[1]);
      x_age <= older(x_age);

      if (sweep_issue_b) begin
        if (b_from_urgent) begin
          sweep_urgent_valid <= 1'b0;
        end
        if (b_from_urgent) begin
          x_valid <= 1'b1;
          x_row_below <= b_row + 5'd1;
          x_age <= 3'd1;
        end
        else begin
          sweep_pop_age[b_row[0]] <= 3'd1;
          sweep_pop_row[b_row[0]] <= b_row;
          sweep_pop_column[b_row[0]] <= b_column;
        end
      end
      if (lead_issue) begin
        sweep_urgent_valid <= 1'b1;
        sweep_urgent <= {skip_bits[lead_row], lead_row, a_column, 3'd1};
        sweep_urgent_above <= lead_row - 5'd1;
        lead_row <= lead_row + 5'd1;
        lead_done <= 6'(lead_row) + 6'd3 > 6'(drop_last);
      end

      // a new entry waits one cycle in a staging register before it enters the queue
      sweep_push <= sweep_issue_a;
      sweep_staged <= {skip_bits[sweep_row], sweep_row, sweep_column, 3'd1};
      // A push into an empty queue, or into one that empties now, goes straight to the head. The
      // ring slot is written all the same, which is harmless because the pointers do not move.
      for (int e = 0; e < 8; e++) begin
        if (sweep_push && sweep_write == 3'(e)) begin
          sweep_ring[e] <= aged(sweep_staged);
        end
        else begin
          sweep_ring[e] <= aged(sweep_ring[e]);
        end
      end
      if (sweep_pop) begin
        sweep_head_entry <= (sweep_count >= 4'd2) ? aged(sweep_ring[sweep_read]) : aged(sweep_staged);
      end
      else if (sweep_count == 4'd0) begin
        sweep_head_entry <= aged(sweep_staged);
      end
      else begin
        sweep_head_entry <= aged(sweep_head_entry);
      end
      if (sweep_pop && sweep_count >= 4'd2) begin
        sweep_read <= sweep_read + 3'd1;
      end
      if (sweep_push && sweep_count != 4'd0 && !(sweep_pop && sweep_count == 4'd1)) begin
        sweep_write <= sweep_write + 3'd1;
      end
      sweep_count <= sweep_count_next;
      sweep_queued <= sweep_count_next != 4'd0;

      if (sweep_issue_a) begin
        if (sweep_column >= drop_last) begin
          // the cursor ends when the next row has no column after its first
          if (6'(sweep_row) + 6'd4 > 6'(drop_last)) begin
            sweep_done <= 1'b1;
          end
          else begin
            sweep_row <= sweep_row + 5'd1;
            sweep_column <= sweep_row + 5'd4;
          end
        end
        else begin
          sweep_column <= sweep_column + 5'd1;
        end
      end
    end
  end

  // ==========================================================================
  // PHASE CONTROL
  // ==========================================================================

  assign drain_end = (phase == PH_DRAIN) && (drain_count == 5'd0);
  assign limit_reached = (perf_iterations == iteration_limit);
  assign dependent_now = (q == n) || ordered_le(s2, dependence);

  always_ff @(posedge clk) begin
    dependent <= dependent_now;
  end
  // registered: every drain passes through a count of 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_begin <= 1'b0;
    end
    else begin
      rec_begin <= (phase == PH_DRAIN) && (drain_count == 5'd1) && (phase_after == PH_ADD || phase_after == PH_DROP_ROTATE);
    end
  end
  assign rec_begin_drop = (phase_after == PH_DROP_ROTATE);
  assign rec_begin_empty = rec_begin_drop ? ((q < 6'd2) || (drop_slot > drop_last)) : (q + 6'd1 >= n);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PH_IDLE;
      phase_after <= PH_IDLE;
      busy <= 1'b0;
      done <= 1'b0;
      status <= 3'd0;
      q <= 6'd0;
      p <= 7'd0;
      n <= 6'd0;
      m <= 7'd0;
      drop_slot <= 5'd0;
      fault <= 1'b0;
      pending_fault <= 1'b0;
      active <= 96'd0;
      perf_iterations <= 16'd0;
      perf_cycles <= 32'd0;
      perf_adds <= 16'd0;
      perf_drops <= 16'd0;
      perf_max_add_cycles <= 16'd0;
      add_start <= 32'd0;
      scan_begin <= 1'b0;
      scan_mode <= 1'b0;
      scan_finish <= 1'b0;
      count_group <= 6'd0;
      count_beat <= 7'd0;
      count_slot <= 2'd0;
      count_cycle <= 8'd0;
      count_index <= 6'd0;
      drain_count <= 5'd0;
      clock_count <= 12'd0;
      t2_infinite <= 1'b0;
      t1_found <= 1'b0;
      full_step <= 1'b0;
      ratio_slot <= 5'd0;
      tol_violation <= 32'd0;
      tol_dependence <= 32'd0;
      iteration_limit <= 16'd0;
      step <= 32'd0;
    end
    else begin
      done <= 1'b0;
      scan_begin <= 1'b0;
      scan_finish <= 1'b0;
      clock_count <= clock_count + 12'd1;
      if (busy) begin
        perf_cycles <= perf_cycles + 32'd1;
      end

      // FAULT TESTS ON WRITES
      // The test reads the value written, after the clamp of a multiplier at 0, so a multiplier
      // update that overflows to -inf and is clamped to +0 is no fault.
      for (int l = 0; l < 2; l++) begin
        if (wb[l].valid && wb[l].check && not_finite(result_clamped[l])) begin
          fault <= 1'b1;
        end
        if (wb[l].valid && wb[l].pending && not_finite(result_clamped[l])) begin
          pending_fault <= 1'b1;
        end
      end
      if (stage3_action.code == ACT_CLEAR_ACTIVE) begin
        active[v_read_data[6:0]] <= 1'b0;
      end

      if (gen_advance) begin
        count_cycle <= count_cycle + 8'd1;
      end

      case (phase)
        PH_IDLE: begin
          if (start) begin
            busy <= 1'b1;
            status <= 3'd0;
            n <= cfg_n;
            m <= cfg_m;
            tol_violation <= cfg_tol_violation;
            tol_dependence <= cfg_tol_dependence;
            iteration_limit <= cfg_iteration_limit;
            q <= 6'd0;
            fault <= 1'b0;
            pending_fault <= 1'b0;
            active <= 96'd0;
            perf_iterations <= 16'd0;
            perf_cycles <= 32'd0;
            perf_adds <= 16'd0;
            perf_drops <= 16'd0;
            perf_max_add_cycles <= 16'd0;
            phase <= PH_COPY;
            count_beat <= 7'd0;
            count_index <= 6'd0;
          end
        end

        PH_COPY: begin
          if (count_index == n_pairs - 6'd1) begin
            count_index <= 6'd0;
            count_beat <= count_beat + 7'd1;
          end
          else begin
            count_index <= count_index + 6'd1;
          end
          if (gen_last) begin
            phase <= PH_DRAIN;
            phase_after <= PH_START_DOT;
            drain_count <= 5'(DRAIN_CYCLES);
          end
        end

        PH_START_DOT, PH_DOT: begin
          count_slot <= count_slot + 2'd1;
          if (count_slot == 2'd3) begin
            if (count_beat == 7'(n - 6'd1)) begin
              count_beat <= 7'd0;
              count_group <= count_group + 6'd1;
            end
            else begin
              count_beat <= count_beat + 7'd1;
            end
          end
          if (gen_last) begin
            phase <= PH_DRAIN;
            if ((phase == PH_START_DOT)) begin
              phase_after <= PH_START_X;
            end
            else begin
              phase_after <= PH_NORMS;
            end
            drain_count <= 5'(DRAIN_CYCLES);
          end
        end

        PH_START_X, PH_STEP_X: begin
          if (count_cycle == row_group_cycles - 8'd1) begin
            count_cycle <= 8'd0;
            count_group <= count_group + 6'd1;
          end
          if (gen_last) begin
            phase <= PH_DRAIN;
            if ((phase == PH_START_X)) begin
              phase_after <= PH_SCAN;
            end
            else begin
              phase_after <= PH_MULTIPLIERS;
            end
            drain_count <= 5'(DRAIN_CYCLES);
          end
        end

        PH_SCAN: begin
          count_slot <= count_slot + 2'd1;
          if (count_slot == 2'd3) begin
            if (count_beat == 7'(n) + 7'd2) begin
              count_beat <= 7'd0;
              count_group <= count_group + 6'd1;
            end
            else begin
              count_beat <= count_beat + 7'd1;
            end
          end
          if (gen_last || m == 7'd0) begin
            phase <= PH_DRAIN;
            phase_after <= PH_SCAN_WAIT;
            drain_count <= 5'(DRAIN_CYCLES);
          end
        end

        PH_SCAN_WAIT: begin
          if (count_cycle == 8'd0) begin
            scan_finish <= 1'b1;
            count_cycle <= 8'd1;
          end
          if (scan_done) begin
            count_cycle <= 8'd0;
            if (fault || scan_nan) begin
              status <= 3'd4;
              phase <= PH_END;
            end
            else if (!scan_found) begin
              status <= 3'd1;
              phase <= PH_END;
            end
            else begin
              p <= scan_index;
              phase <= PH_SET_P;
            end
          end
        end

        // u+ = +0 and the index of p go to slot q
        PH_SET_P: begin
          if (count_cycle == 8'd1) begin
            count_cycle <= 8'd0;
            phase <= PH_PASS;
          end
          else begin
            count_cycle <= count_cycle + 8'd1;
          end
        end

        PH_PASS: begin
          if (limit_reached) begin
            status <= 3'd3;
            phase <= PH_END;
          end
          else begin
            perf_iterations <= perf_iterations + 16'd1;
            pending_fault <= 1'b0;
            phase <= PH_DOT;
            count_group <= 6'd0;
            count_beat <= 7'd0;
            count_slot <= 2'd0;
            count_cycle <= 8'd0;
          end
        end

        PH_NORMS: begin
          count_slot <= count_slot + 2'd1;
          if (count_slot == 2'd3) begin
            count_beat <= count_beat + 7'd1;
          end
          if (gen_last) begin
            phase <= PH_DRAIN;
            phase_after <= PH_DEPENDENCE;
            drain_count <= 5'(DRAIN_CYCLES);
          end
        end

        PH_DEPENDENCE: begin
          phase <= PH_DRAIN;
          phase_after <= PH_T2;
          drain_count <= 5'(DRAIN_CYCLES);
        end

        PH_T2: begin
          if (count_cycle == 8'd0) begin
            t2_infinite <= dependent;
            count_cycle <= 8'd1;
          end
          if ((count_cycle == 8'd0 && dependent) || divsqrt_done) begin
            phase <= PH_BACK;
            count_cycle <= 8'd0;
            count_index <= q - 6'd1;
          end
        end

        PH_BACK: begin
          if (q == 6'd0) begin
            phase <= PH_RATIO_WAIT;
            count_cycle <= 8'd0;
            scan_begin <= 1'b1;
            scan_mode <= 1'b1;
          end
          else begin
            if (count_cycle == 8'(BACK_FRAME_END)) begin
              count_cycle <= 8'd4;
              count_index <= count_index - 6'd1;
            end
            if (gen_last) begin
              phase <= PH_DRAIN;
              phase_after <= PH_RATIO;
              drain_count <= 5'(DRAIN_CYCLES);
            end
          end
        end

        PH_RATIO: begin
          count_index <= count_index + 6'd1;
          if (gen_last) begin
            phase <= PH_DRAIN;
            phase_after <= PH_RATIO_WAIT;
            drain_count <= 5'd3;
          end
        end

        PH_RATIO_WAIT: begin
          if (count_cycle == 8'd0) begin
            scan_finish <= 1'b1;
            count_cycle <= 8'd1;
          end
          if (scan_done) begin
            count_cycle <= 8'd0;
            t1_found <= scan_found;
            ratio_slot <= scan_index[4:0];
            if (scan_nan) begin
              status <= 3'd4;
              phase <= PH_END;
            end
            else if (!scan_found && t2_infinite) begin
              status <= 3'd2;
              phase <= PH_END;
            end
            else if (scan_found) begin
              phase <= PH_T1;
            end
            else begin
              phase <= PH_DECIDE;
            end
          end
        end

        PH_T1: begin
          if (divsqrt_done) begin
            phase <= PH_DECIDE;
            count_cycle <= 8'd0;
          end
        end

        PH_DECIDE: begin
          full_step <= !t2_infinite && (!t1_found || t2_le_t1);
          step <= (!t2_infinite && (!t1_found || t2_le_t1)) ? t2 : t1;
          count_group <= 6'd0;
          count_beat <= 7'd0;
          count_cycle <= 8'd0;
          count_index <= 6'd0;
          if (t2_infinite) begin
            phase <= PH_MULTIPLIERS;
          end
          else begin
            phase <= PH_STEP_X;
          end
        end

        PH_MULTIPLIERS: begin
          if (count_cycle < 8'd8 && count_index <= q) begin
            count_index <= count_index + 6'd1;
          end
          if (count_cycle == 8'd15) begin
            count_cycle <= 8'd0;
          end
          if (gen_last) begin
            phase <= PH_DRAIN;
            if (full_step) begin
              phase_after <= PH_ADD;
            end
            else begin
              phase_after <= PH_DROP_LIST;
            end
            drain_count <= 5'(DRAIN_CYCLES);
            drop_slot <= ratio_slot;
          end
        end

        PH_ADD, PH_DROP_STREAM: begin
          if (stream_done && !rec_running) begin
            phase <= PH_DRAIN;
            if ((phase == PH_ADD)) begin
              phase_after <= PH_ADD_FINISH;
            end
            else begin
              phase_after <= PH_DROP_FINISH;
            end
            drain_count <= 5'(DRAIN_CYCLES);
          end
        end

        // R[q][q], then the add commits
        PH_ADD_FINISH: begin
          phase <= PH_DRAIN;
          phase_after <= PH_SCAN;
          drain_count <= 5'(DRAIN_CYCLES);
          active[p] <= 1'b1;
          q <= q + 6'd1;
          perf_adds <= perf_adds + 16'd1;
          if (pending_fault) begin
            fault <= 1'b1;
          end
          if (add_length > 32'(perf_max_add_cycles)) begin
            perf_max_add_cycles <= 16'(add_length);
          end
        end

        PH_DROP_LIST: begin
          if (gen_last) begin
            phase <= PH_DRAIN;
            phase_after <= PH_DROP_LOAD;
            drain_count <= 5'(DRAIN_CYCLES);
          end
        end

        PH_DROP_LOAD: begin
          count_index <= count_index + 6'd1;
          if (gen_last) begin
            phase <= PH_DROP_SHIFT;
            count_beat <= 7'd0;
            count_index <= 6'(drop_slot);
          end
        end

        PH_DROP_SHIFT: begin
          if (count_index >= 6'(drop_last)) begin
            count_index <= 6'(drop_slot);
            count_beat <= count_beat + 7'd1;
          end
          else begin
            count_index <= count_index + 6'd1;
          end
          if (gen_last) begin
            phase <= PH_DRAIN;
            phase_after <= PH_DROP_ROTATE;
            drain_count <= 5'(DRAIN_CYCLES);
          end
        end

        PH_DROP_ROTATE: begin
          if (!rec_running && sweep_done && lead_done && sweep_count == 4'd0 && !sweep_push && !sweep_urgent_valid) begin
            phase <= PH_DRAIN;
            phase_after <= PH_DROP_STREAM;
            drain_count <= 5'(DRAIN_CYCLES);
          end
        end

        PH_DROP_FINISH: begin
          q <= q - 6'd1;
          perf_drops <= perf_drops + 16'd1;
          add_start <= perf_cycles;
          if (fault) begin
            status <= 3'd4;
            phase <= PH_END;
          end
          else begin
            phase <= PH_PASS;
          end
        end

        PH_DRAIN: begin
          if (drain_count != 5'd0) begin
            drain_count <= drain_count - 5'd1;
          end
          else begin
            phase <= phase_after;
            count_group <= 6'd0;
            count_beat <= 7'd0;
            count_slot <= 2'd0;
            count_cycle <= 8'd0;
            count_index <= 6'd0;
            if (phase_after == PH_SCAN) begin
              scan_begin <= 1'b1;
              scan_mode <= 1'b0;
              add_start <= perf_cycles;
            end
            if (phase_after == PH_RATIO) begin
              scan_begin <= 1'b1;
              scan_mode <= 1'b1;
            end
            if (phase_after == PH_DROP_LOAD) begin
              count_index <= 6'(drop_slot);
            end
          end
        end

        PH_END: begin
          busy <= 1'b0;
          done <= 1'b1;
          phase <= PH_IDLE;
        end

        default: begin
          phase <= PH_IDLE;
        end
      endcase
    end
  end

  // The cycle before PH_ADD_FINISH is busy and leaves add_start alone.
  always_ff @(posedge clk) begin
    add_length <= perf_cycles + 32'd11 - add_start;
  end

  assign active_count = q;

endmodule
