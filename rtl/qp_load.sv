// Load stream port: input buffer, frame check and payload writes into H, C0..C2 and V.
module qp_load (
  input  logic        clk,
  input  logic        rst_n,                // synchronized core reset
  input  logic        port_rst_n,           // the same, one clk edge earlier
  input  logic        scan_en,

  input  logic        ld_valid,
  input  logic [63:0] ld_data,
  input  logic        ld_last,
  output logic        ld_ready,

  input  logic        hold,                 // take no beat in the next cycle
  output logic        loaded,
  output logic [5:0]  loaded_n,
  output logic [6:0]  loaded_m,
  output logic        frame_error,          // one-cycle

  output logic        mem_valid,
  output logic [2:0]  mem_select,           // 0 H, 1..3 C0..C2, 4 V
  output logic [8:0]  mem_address,
  output logic [63:0] mem_wdata
);

  typedef enum logic [1:0] {
    STATE_HEADER,
    STATE_CHECK,
    STATE_PAYLOAD,
    STATE_DISCARD
  } state_t;

  typedef enum logic [1:0] {
    PART_J0,
    PART_A,
    PART_C,
    PART_B
  } part_t;

  localparam logic [2:0] SELECT_H = 3'd0;
  localparam logic [2:0] SELECT_C0 = 3'd1;
  localparam logic [2:0] SELECT_V = 3'd4;
  localparam logic [8:0] V_BASE_B = 9'd192;

  // INPUT BUFFER
  logic        write_pointer;
  logic        read_pointer;
  logic [1:0]  count;
  logic        expect_first;
  logic        push;
  logic        pop;
  logic [2:0]  count_if_pushed;
  logic [1:0]  entry_clk;
  logic [63:0] head_data;
  logic        head_last;
  logic        head_valid;

  assign push = ld_valid && ld_ready;

  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic [64:0] stored;                    // {last, data}

    qp_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && (write_pointer == 1'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      stored <= {ld_last, ld_data};
    end
  end

  assign head_data = read_pointer ? g_entry[1].stored[63:0] : g_entry[0].stored[63:0];
  assign head_last = read_pointer ? g_entry[1].stored[64] : g_entry[0].stored[64];
  assign head_valid = (count != 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= 2'd0;
      expect_first <= 1'b1;
    end else begin
      if (push) begin
        write_pointer <= !write_pointer;
        expect_first <= ld_last;
      end
      if (pop) begin
        read_pointer <= !read_pointer;
      end
      count <= count + 2'(push) - 2'(pop);
    end
  end

  // ld_ready assumes a beat arrives whenever it is high, which keeps the source pins out of its
  // own input and still allows one beat per cycle while the head is taken every cycle.
  assign count_if_pushed = {1'b0, count} + {2'd0, ld_ready} - {2'd0, pop};

  // ld_ready leaves the block from this register, so it is cleared at a clock edge only. It takes
  // the port reset, which falls and rises one edge before the core reset that clears the buffer and
  // the frame state, so ld_ready is low at every edge at which they are in reset.
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      ld_ready <= 1'b0;
    end else begin
      ld_ready <= !hold && (count_if_pushed <= 3'd1);
    end
  end

  // FRAME STATE
  state_t      state;
  part_t       part;
  logic [5:0]  outer;                       // row, constraint pair or V pair
  logic [4:0]  inner;                       // column pair or column
  logic        half;                        // second V word of a beat
  logic        header_fields_ok;
  logic        header_last;
  logic [5:0]  header_n;
  logic [6:0]  header_m;
  logic [11:0] header_count;

  logic [5:0]  field_n;
  logic [7:0]  field_m;
  logic        fields_ok;
  logic [5:0]  n_plus_one;
  logic [4:0]  field_n_pairs;
  logic [5:0]  field_m_pairs;
  logic [6:0]  header_pair_sum;
  logic [12:0] beat_total;
  logic        header_valid;

  // HEADER CHECK
  // n2 + m2 is formed as the header is taken and the count is checked a cycle later, so the
  // product (n2 + m2) * (n + 1) = N and its compare have a cycle of their own.
  assign field_n = head_data[45:40];
  assign field_m = head_data[39:32];
  assign fields_ok = (head_data[63:48] == 16'h51A0)
                   && (head_data[47:40] != 8'd0)
                   && (head_data[47:40] <= 8'd32)
                   && (field_m <= 8'd96)
                   && (head_data[31:12] == 20'd0);

  assign field_n_pairs = 5'(({1'b0, field_n} + 7'd1) >> 1);
  assign field_m_pairs = 6'(({1'b0, field_m[6:0]} + 8'd1) >> 1);
  assign n_plus_one = header_n + 6'd1;
  assign beat_total = header_pair_sum * n_plus_one;
  assign header_valid = header_fields_ok && !header_last && (beat_total == {1'b0, header_count});

  // PAYLOAD WALK
  logic [4:0]  n_last;
  logic [3:0]  n_pairs_last;
  logic [5:0]  m_pairs_last;
  logic        n_odd;
  logic        m_odd;
  logic        m_zero;
  logic        row_end;
  logic        part_end;
  logic        frame_end;
  logic        zero_high;
  logic        write_now;
  logic        beat_done;
  logic        finish_ok;
  logic        finish_bad;
  logic [31:0] high_word;
  logic [6:0]  v_pair_word;

  assign n_last = 5'(loaded_n - 6'd1);
  assign n_pairs_last = 4'(((loaded_n + 6'd1) >> 1) - 6'd1);
  assign m_pairs_last = 6'((({1'b0, loaded_m} + 8'd1) >> 1) - 8'd1);
  assign n_odd = loaded_n[0];
  assign m_odd = loaded_m[0];
  assign m_zero = (loaded_m == 7'd0);

  always_comb begin
    row_end = 1'b0;
    part_end = 1'b0;
    zero_high = 1'b0;
    case (part)
      PART_J0: begin
        row_end = (inner[3:0] == n_pairs_last);
        part_end = row_end && (outer[4:0] == n_last);
        zero_high = n_odd && row_end;
      end
      PART_A: begin
        part_end = half && (outer[3:0] == n_pairs_last);
        zero_high = n_odd && (outer[3:0] == n_pairs_last);
      end
      PART_C: begin
        row_end = (inner == n_last);
        part_end = row_end && (outer == m_pairs_last);
        zero_high = m_odd && (outer == m_pairs_last);
      end
      PART_B: begin
        part_end = half && (outer == m_pairs_last);
        zero_high = m_odd && (outer == m_pairs_last);
      end
    endcase
  end

  assign frame_end = part_end && ((part == PART_B) || ((part == PART_A) && m_zero));
  assign write_now = (state == STATE_PAYLOAD) && head_valid;
  assign beat_done = write_now && (half || (part == PART_J0) || (part == PART_C));
  assign finish_ok = beat_done && frame_end && head_last;
  assign finish_bad = beat_done && (frame_end != head_last);

  always_comb begin
    pop = 1'b0;
    case (state)
      STATE_HEADER: pop = head_valid;
      STATE_CHECK: pop = 1'b0;
      STATE_PAYLOAD: pop = beat_done;
      STATE_DISCARD: pop = head_valid;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_HEADER;
      part <= PART_J0;
      outer <= 6'd0;
      inner <= 5'd0;
      half <= 1'b0;
      header_fields_ok <= 1'b0;
      header_last <= 1'b0;
      header_n <= 6'd0;
      header_m <= 7'd0;
      header_count <= 12'd0;
      header_pair_sum <= 7'd0;
      loaded_n <= 6'd0;
      loaded_m <= 7'd0;
      frame_error <= 1'b0;
    end else begin
      frame_error <= 1'b0;
      case (state)
        STATE_HEADER: begin
          if (head_valid) begin
            header_fields_ok <= fields_ok;
            header_last <= head_last;
            header_n <= field_n;
            header_m <= field_m[6:0];
            header_count <= head_data[11:0];
            header_pair_sum <= {2'd0, field_n_pairs} + {1'b0, field_m_pairs};
            state <= STATE_CHECK;
          end
        end

        STATE_CHECK: begin
          part <= PART_J0;
          outer <= 6'd0;
          inner <= 5'd0;
          half <= 1'b0;
          if (header_valid) begin
            loaded_n <= header_n;
            loaded_m <= header_m;
            state <= STATE_PAYLOAD;
          end else begin
            frame_error <= 1'b1;
            if (header_last) begin
              state <= STATE_HEADER;
            end else begin
              state <= STATE_DISCARD;
            end
          end
        end

        STATE_PAYLOAD: begin
          if (write_now) begin
            if (part == PART_A || part == PART_B) begin
              half <= !half;
            end
            if (finish_ok) begin
              state <= STATE_HEADER;
            end else if (finish_bad) begin
              frame_error <= 1'b1;
              if (head_last) begin
                state <= STATE_HEADER;
              end else begin
                state <= STATE_DISCARD;
              end
            end else if (beat_done) begin
              if (part_end) begin
                part <= part_t'(part + 2'd1);
                outer <= 6'd0;
                inner <= 5'd0;
              end else if (part == PART_J0 || part == PART_C) begin
                if (row_end) begin
                  inner <= 5'd0;
                  outer <= outer + 6'd1;
                end else begin
                  inner <= inner + 5'd1;
                end
              end else begin
                outer <= outer + 6'd1;
              end
            end
          end
        end

        STATE_DISCARD: begin
          if (head_valid && head_last) begin
            state <= STATE_HEADER;
          end
        end
      endcase
    end
  end

  // LOADED
  // A frame that completes while the next frame's first beat already waits in the buffer does not
  // set loaded, because that beat has cleared it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded <= 1'b0;
    end else begin
      loaded <= (loaded || (finish_ok && (count == 2'd1))) && !(push && expect_first);
    end
  end

  // MEMORY WRITES
  // Unused high halves of odd n or m are stored as +0.
  assign high_word = zero_high ? 32'd0 : head_data[63:32];
  assign v_pair_word = {outer, half};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_valid <= 1'b0;
    end else begin
      mem_valid <= write_now;
    end
  end

  always_ff @(posedge clk) begin
    case (part)
      PART_J0: begin
        mem_select <= SELECT_H;
        mem_address <= {outer[4:0], inner[3:0]};
        mem_wdata <= {high_word, head_data[31:0]};
      end
      PART_A: begin
        mem_select <= SELECT_V;
        mem_address <= {2'd0, v_pair_word};
        mem_wdata <= {32'd0, half ? high_word : head_data[31:0]};
      end
      PART_C: begin
        mem_select <= SELECT_C0 + {1'b0, outer[5:4]};
        mem_address <= {outer[3:0], inner};
        mem_wdata <= {high_word, head_data[31:0]};
      end
      PART_B: begin
        mem_select <= SELECT_V;
        mem_address <= V_BASE_B + {2'd0, v_pair_word};
        mem_wdata <= {32'd0, half ? high_word : head_data[31:0]};
      end
    endcase
  end

endmodule
