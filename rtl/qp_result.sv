// Result stream port: reads x, u and the active list from V and sends the result frame.
module qp_result (
  input  logic        clk,
  input  logic        rst_n,                // synchronized core reset
  input  logic        port_rst_n,           // the same, one clk edge earlier
  input  logic        scan_en,

  input  logic        solve_done,           // one-cycle, starts the frame
  input  logic [5:0]  n,
  input  logic [5:0]  active_count,
  input  logic [2:0]  status,
  input  logic [9:0]  iterations,
  input  logic [15:0] solve_number,

  output logic        mem_valid,            // V reads
  output logic [8:0]  mem_address,
  input  logic        mem_rvalid,
  input  logic [31:0] mem_rdata,

  output logic        res_valid,
  output logic [63:0] res_data,
  output logic        res_last,
  input  logic        res_ready,
  output logic        result_sent           // one-cycle, the last beat has been taken
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_HEADER,
    STATE_READ_LOW,
    STATE_READ_HIGH,
    STATE_WAIT
  } state_t;

  localparam logic [8:0] V_BASE_X = 9'd32;
  localparam logic [8:0] V_BASE_U = 9'd160;
  localparam logic [8:0] V_BASE_INDEX = 9'd384;

  state_t      state;
  logic        active_part;                 // beats of the active set
  logic [5:0]  beat_index;                  // x pair or active slot
  logic        word_count;                  // words returned for this beat
  logic [31:0] beat_low;
  logic [31:0] beat_high;
  logic        beat_last;
  logic        beat_push;

  logic [4:0]  n_pairs_last;
  logic        x_end;
  logic        active_end;
  logic        zero_high;
  logic        room;
  logic        header_push;
  logic        word_low_clk;
  logic        word_high_clk;
  logic        low_enable;
  logic        high_enable;

  logic [63:0] skid_data;
  logic        skid_last;
  logic        skid_valid;
  logic        skid_clk;
  logic        push;
  logic [63:0] push_data;
  logic        push_last;
  logic        take;
  logic        main_free;
  logic        skid_enable;

  // FRAME SEQUENCE
  // One beat is read at a time, and only when the output buffer has room for it once the beat
  // before has been pushed, so a returning word never waits.
  assign n_pairs_last = 5'(((n + 6'd1) >> 1) - 6'd1);
  assign x_end = !active_part && (beat_index[4:0] == n_pairs_last);
  assign active_end = active_part && (beat_index == active_count - 6'd1);
  assign zero_high = !active_part && n[0] && x_end;
  assign room = !(res_valid && skid_valid);
  assign header_push = (state == STATE_HEADER) && room;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      active_part <= 1'b0;
      beat_index <= 6'd0;
      word_count <= 1'b0;
      beat_push <= 1'b0;
      beat_last <= 1'b0;
      mem_valid <= 1'b0;
      mem_address <= 9'd0;
    end else begin
      beat_push <= 1'b0;
      mem_valid <= 1'b0;
      case (state)
        STATE_IDLE: begin
          active_part <= 1'b0;
          beat_index <= 6'd0;
          word_count <= 1'b0;
          if (solve_done) begin
            state <= STATE_HEADER;
          end
        end

        STATE_HEADER: begin
          if (room) begin
            state <= STATE_READ_LOW;
          end
        end

        STATE_READ_LOW: begin
          if (room && !beat_push) begin
            mem_valid <= 1'b1;
            mem_address <= active_part ? (V_BASE_INDEX + {3'd0, beat_index}) : (V_BASE_X + {2'd0, beat_index, 1'b0});
            state <= STATE_READ_HIGH;
          end
        end

        STATE_READ_HIGH: begin
          mem_valid <= 1'b1;
          mem_address <= active_part ? (V_BASE_U + {3'd0, beat_index}) : (V_BASE_X + {2'd0, beat_index, 1'b1});
          beat_last <= active_part ? active_end : (x_end && (active_count == 6'd0));
          state <= STATE_WAIT;
        end

        STATE_WAIT: begin
          if (mem_rvalid) begin
            word_count <= !word_count;
          end
          if (mem_rvalid && word_count) begin
            beat_push <= 1'b1;
            if (beat_last) begin
              state <= STATE_IDLE;
            end else if (x_end) begin
              active_part <= 1'b1;
              beat_index <= 6'd0;
              state <= STATE_READ_LOW;
            end else begin
              beat_index <= beat_index + 6'd1;
              state <= STATE_READ_LOW;
            end
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // BEAT ASSEMBLY
  // The low word returns first. In the active part it is the constraint index, of which only
  // bits 6:0 are sent.
  assign low_enable = (state == STATE_WAIT) && mem_rvalid && !word_count;
  assign high_enable = (state == STATE_WAIT) && mem_rvalid && word_count;

  qp_clock_gate u_low_gate (
    .clk         (clk),
    .enable      (low_enable),
    .test_enable (scan_en),
    .gated_clk   (word_low_clk)
  );

  qp_clock_gate u_high_gate (
    .clk         (clk),
    .enable      (high_enable),
    .test_enable (scan_en),
    .gated_clk   (word_high_clk)
  );

  always_ff @(posedge word_low_clk) begin
    beat_low <= active_part ? {25'd0, mem_rdata[6:0]} : mem_rdata;
  end

  always_ff @(posedge word_high_clk) begin
    beat_high <= zero_high ? 32'd0 : mem_rdata;
  end

  // OUTPUT BUFFER
  // res_valid, res_data and res_last are the head of a two-entry buffer. res_ready reaches only
  // res_valid and taken, because the sink's budget leaves too little of the cycle to fan it out
  // to the data. A taken head is therefore refilled one cycle later, from the second entry or the
  // beat being pushed, so the stream carries at most a beat every two cycles. The frame reads V
  // twice per beat, so this costs nothing.
  logic        taken;                       // the head was taken at the last edge

  assign push = header_push || beat_push;
  assign push_data = header_push ? {16'h51A1, 2'd0, n, 2'd0, active_count, 3'd0, status, iterations, solve_number} : {beat_high, beat_low};
  assign push_last = header_push ? 1'b0 : beat_last;
  assign take = res_valid && res_ready;
  assign main_free = !res_valid;
  assign skid_enable = push && (res_valid || skid_valid);

  qp_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_enable),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= push_data;
    skid_last <= push_last;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= main_free ? (skid_valid && push) : (skid_valid || push);
    end
  end

  // The boundary registers change only at clock edges, so they are cleared synchronously. They take
  // the port reset, which falls and rises one edge before the core reset that clears the buffer and
  // the frame sequence, so res_valid is low at every edge at which those are in reset.
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      res_valid <= 1'b0;
      taken <= 1'b0;
    end else begin
      res_valid <= main_free ? (skid_valid || push) : !res_ready;
      taken <= take;
    end
  end

  // res_last holds the taken beat's flag until the refill, a cycle after the edge
  assign result_sent = taken && res_last;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      res_last <= 1'b0;
    end else if (main_free) begin
      res_last <= skid_valid ? skid_last : push_last;
    end
  end

  always_ff @(posedge clk) begin
    if (main_free) begin
      res_data <= skid_valid ? skid_data : push_data;
    end
  end

endmodule
