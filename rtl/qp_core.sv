// Solver engine: sequencer, FMA lanes, divide and square root, constraint scan and the nine memories.
module qp_core #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,              // synchronized core reset
  input  logic        scan_en,            // clock gate test enable
  input  logic        start,              // one-cycle pulse; host asserts it only when idle and loaded
  input  logic [5:0]  cfg_n,              // 1..32, sampled at start
  input  logic [6:0]  cfg_m,              // 0..96, sampled at start
  input  logic [31:0] cfg_tol_violation,  // FP32, sampled at start
  input  logic [31:0] cfg_tol_dependence, // FP32, sampled at start
  input  logic [15:0] cfg_iteration_limit,// sampled at start
  output logic        busy,               // high from the cycle after start until done
  output logic        done,               // one-cycle pulse, busy falls in the same cycle
  output logic [2:0]  status,             // termination code, valid from done until next start
  output logic [5:0]  active_count,       // q at the end of the solve
  output logic [15:0] perf_iterations,    // counters: cleared at start, held after done
  output logic [31:0] perf_cycles,
  output logic [15:0] perf_adds,
  output logic [15:0] perf_drops,
  output logic [15:0] perf_max_add_cycles,
  output logic [7:0]  perf_max_rotation_cycles,
  input  logic        host_mem_valid,     // host memory port, honoured only while !busy
  input  logic        host_mem_write,
  input  logic [2:0]  host_mem_select,    // 0 H, 1 C0, 2 C1, 3 C2, 4 V
  input  logic [8:0]  host_mem_address,
  input  logic [63:0] host_mem_wdata,     // V uses bits 31:0
  output logic        host_mem_rvalid,    // two cycles after a read request
  output logic [63:0] host_mem_rdata      // V read data in bits 31:0, upper bits 0
);

  // The sequencer's schedules are written for two lanes.
  if (LANES != 2) begin : g_lanes_check
    $error("qp_core: LANES = %0d is not supported, only 2", LANES);
  end

  // SEQUENCER PORTS
  logic        lane_valid [2];
  logic [31:0] lane_a [2];
  logic [31:0] lane_b [2];
  logic [31:0] lane_c [2];
  logic        lane_out_valid [2];
  logic [31:0] lane_result [2];

  logic        divsqrt_start;
  logic [1:0]  divsqrt_op;
  logic [31:0] divsqrt_a;
  logic [31:0] divsqrt_b;
  logic        divsqrt_busy;
  logic        divsqrt_done;
  logic [31:0] divsqrt_result;

  logic        scan_begin;
  logic        scan_mode;
  logic [31:0] scan_threshold;
  logic        scan_in_valid;
  logic [6:0]  scan_in_index;
  logic [31:0] scan_in_a;
  logic [31:0] scan_in_b;
  logic        scan_finish;
  logic        scan_done;
  logic        scan_found;
  logic [6:0]  scan_index;
  logic        scan_nan;

  logic        j_read_enable [2];
  logic [8:0]  j_read_address [2];
  logic [31:0] j_read_data [2];
  logic        j_write_enable [2];
  logic [8:0]  j_write_address [2];
  logic [31:0] j_write_data [2];
  logic        r_read_enable [2];
  logic [8:0]  r_read_address [2];
  logic [31:0] r_read_data [2];
  logic        r_write_enable [2];
  logic [8:0]  r_write_address [2];
  logic [31:0] r_write_data [2];

  logic        seq_h_enable;
  logic [8:0]  seq_h_address;
  logic [63:0] h_read_data;
  logic [2:0]  seq_c_enable;
  logic [8:0]  seq_c_address;
  logic [63:0] c_read_data [3];
  logic        seq_v_enable;
  logic        seq_v_write_enable;
  logic [8:0]  seq_v_address;
  logic [31:0] seq_v_write_data;
  logic [31:0] v_read_data;

  // SEQUENCER
  qp_seq u_seq (
    .clk                      (clk),
    .rst_n                    (rst_n),
    .scan_en                  (scan_en),
    .start                    (start),
    .cfg_n                    (cfg_n),
    .cfg_m                    (cfg_m),
    .cfg_tol_violation        (cfg_tol_violation),
    .cfg_tol_dependence       (cfg_tol_dependence),
    .cfg_iteration_limit      (cfg_iteration_limit),
    .busy                     (busy),
    .done                     (done),
    .status                   (status),
    .active_count             (active_count),
    .perf_iterations          (perf_iterations),
    .perf_cycles              (perf_cycles),
    .perf_adds                (perf_adds),
    .perf_drops               (perf_drops),
    .perf_max_add_cycles      (perf_max_add_cycles),
    .perf_max_rotation_cycles (perf_max_rotation_cycles),
    .lane0_valid              (lane_valid[0]),
    .lane0_a                  (lane_a[0]),
    .lane0_b                  (lane_b[0]),
    .lane0_c                  (lane_c[0]),
    .lane0_result             (lane_result[0]),
    .lane1_valid              (lane_valid[1]),
    .lane1_a                  (lane_a[1]),
    .lane1_b                  (lane_b[1]),
    .lane1_c                  (lane_c[1]),
    .lane1_result             (lane_result[1]),
    .divsqrt_start            (divsqrt_start),
    .divsqrt_op               (divsqrt_op),
    .divsqrt_a                (divsqrt_a),
    .divsqrt_b                (divsqrt_b),
    .divsqrt_done             (divsqrt_done),
    .divsqrt_result           (divsqrt_result),
    .scan_begin               (scan_begin),
    .scan_mode                (scan_mode),
    .scan_threshold           (scan_threshold),
    .scan_in_valid            (scan_in_valid),
    .scan_in_index            (scan_in_index),
    .scan_in_a                (scan_in_a),
    .scan_in_b                (scan_in_b),
    .scan_finish              (scan_finish),
    .scan_done                (scan_done),
    .scan_found               (scan_found),
    .scan_index               (scan_index),
    .scan_nan                 (scan_nan),
    .j_read_enable            (j_read_enable),
    .j_read_address           (j_read_address),
    .j_read_data              (j_read_data),
    .j_write_enable           (j_write_enable),
    .j_write_address          (j_write_address),
    .j_write_data             (j_write_data),
    .r_read_enable            (r_read_enable),
    .r_read_address           (r_read_address),
    .r_read_data              (r_read_data),
    .r_write_enable           (r_write_enable),
    .r_write_address          (r_write_address),
    .r_write_data             (r_write_data),
    .h_enable                 (seq_h_enable),
    .h_address                (seq_h_address),
    .h_read_data              (h_read_data),
    .c_enable                 (seq_c_enable),
    .c_address                (seq_c_address),
    .c_read_data              (c_read_data),
    .v_enable                 (seq_v_enable),
    .v_write_enable           (seq_v_write_enable),
    .v_address                (seq_v_address),
    .v_write_data             (seq_v_write_data),
    .v_read_data              (v_read_data)
  );

  // LANES
  for (genvar l = 0; l < 2; l++) begin : g_lane
    qp_fma u_fma (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (lane_valid[l]),
      .a         (lane_a[l]),
      .b         (lane_b[l]),
      .c         (lane_c[l]),
      .out_valid (lane_out_valid[l]),
      .result    (lane_result[l])
    );
  end

  qp_divsqrt u_divsqrt (
    .clk    (clk),
    .rst_n  (rst_n),
    .start  (divsqrt_start),
    .op     (divsqrt_op),
    .a      (divsqrt_a),
    .b      (divsqrt_b),
    .busy   (divsqrt_busy),
    .done   (divsqrt_done),
    .result (divsqrt_result)
  );

  qp_scan u_scan (
    .clk       (clk),
    .rst_n     (rst_n),
    .\begin     (scan_begin),
    .mode      (scan_mode),
    .threshold (scan_threshold),
    .in_valid  (scan_in_valid),
    .in_index  (scan_in_index),
    .in_a      (scan_in_a),
    .in_b      (scan_in_b),
    .finish    (scan_finish),
    .done      (scan_done),
    .found     (scan_found),
    .index     (scan_index),
    .nan       (scan_nan)
  );

  // WORKING AND TRIANGULAR FACTORS
  qp_sram_2p_512x32 u_j_even (
    .clk           (clk),
    .read_enable   (j_read_enable[0]),
    .read_address  (j_read_address[0]),
    .read_data     (j_read_data[0]),
    .write_enable  (j_write_enable[0]),
    .write_address (j_write_address[0]),
    .write_data    (j_write_data[0])
  );

  qp_sram_2p_512x32 u_j_odd (
    .clk           (clk),
    .read_enable   (j_read_enable[1]),
    .read_address  (j_read_address[1]),
    .read_data     (j_read_data[1]),
    .write_enable  (j_write_enable[1]),
    .write_address (j_write_address[1]),
    .write_data    (j_write_data[1])
  );

  qp_sram_2p_512x32 u_r_even (
    .clk           (clk),
    .read_enable   (r_read_enable[0]),
    .read_address  (r_read_address[0]),
    .read_data     (r_read_data[0]),
    .write_enable  (r_write_enable[0]),
    .write_address (r_write_address[0]),
    .write_data    (r_write_data[0])
  );

  qp_sram_2p_512x32 u_r_odd (
    .clk           (clk),
    .read_enable   (r_read_enable[1]),
    .read_address  (r_read_address[1]),
    .read_data     (r_read_data[1]),
    .write_enable  (r_write_enable[1]),
    .write_address (r_write_address[1]),
    .write_data    (r_write_data[1])
  );

  // HOST PORT AND SEQUENCER ON H, C AND V
  // The host owns these macros while the engine is idle, the sequencer while it is busy.
  logic        host_active;
  logic        host_read;
  logic        h_enable;
  logic        h_write_enable;
  logic [8:0]  h_address;
  logic [2:0]  c_enable;
  logic [2:0]  c_write_enable;
  logic [8:0]  c_address;
  logic        v_enable;
  logic        v_write_enable;
  logic [8:0]  v_address;
  logic [31:0] v_write_data;

  assign host_active = host_mem_valid & ~busy;
  assign host_read = host_active & ~host_mem_write;

  always_comb begin
    h_enable = seq_h_enable;
    h_write_enable = 1'b0;
    h_address = seq_h_address;
    c_enable = seq_c_enable;
    c_write_enable = 3'd0;
    c_address = seq_c_address;
    v_enable = seq_v_enable;
    v_write_enable = seq_v_write_enable;
    v_address = seq_v_address;
    v_write_data = seq_v_write_data;
    if (!busy) begin
      h_enable = host_active && host_mem_select == 3'd0;
      h_write_enable = host_mem_write;
      h_address = host_mem_address;
      for (int c = 0; c < 3; c++) begin
        c_enable[c] = host_active && host_mem_select == 3'(c + 1);
        c_write_enable[c] = host_mem_write;
      end
      c_address = host_mem_address;
      v_enable = host_active && host_mem_select == 3'd4;
      v_write_enable = host_mem_write;
      v_address = host_mem_address;
      v_write_data = host_mem_wdata[31:0];
    end
  end

  qp_sram_1p_512x64 u_h (
    .clk          (clk),
    .enable       (h_enable),
    .write_enable (h_write_enable),
    .address      (h_address),
    .write_data   (host_mem_wdata),
    .read_data    (h_read_data)
  );

  qp_sram_1p_512x64 u_c0 (
    .clk          (clk),
    .enable       (c_enable[0]),
    .write_enable (c_write_enable[0]),
    .address      (c_address),
    .write_data   (host_mem_wdata),
    .read_data    (c_read_data[0])
  );

  qp_sram_1p_512x64 u_c1 (
    .clk          (clk),
    .enable       (c_enable[1]),
    .write_enable (c_write_enable[1]),
    .address      (c_address),
    .write_data   (host_mem_wdata),
    .read_data    (c_read_data[1])
  );

  qp_sram_1p_512x64 u_c2 (
    .clk          (clk),
    .enable       (c_enable[2]),
    .write_enable (c_write_enable[2]),
    .address      (c_address),
    .write_data   (host_mem_wdata),
    .read_data    (c_read_data[2])
  );

  qp_sram_1p_512x32 u_v (
    .clk          (clk),
    .enable       (v_enable),
    .write_enable (v_write_enable),
    .address      (v_address),
    .write_data   (v_write_data),
    .read_data    (v_read_data)
  );

  // HOST READ DATA
  logic [1:0]  host_read_delay;
  logic [2:0]  host_select_delay [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_read_delay <= 2'd0;
    end
    else begin
      host_read_delay <= {host_read_delay[0], host_read};
    end
  end

  always_ff @(posedge clk) begin
    host_select_delay[0] <= host_mem_select;
    host_select_delay[1] <= host_select_delay[0];
  end

  assign host_mem_rvalid = host_read_delay[1];

  always_comb begin
    case (host_select_delay[1])
      3'd0:    host_mem_rdata = h_read_data;
      3'd1:    host_mem_rdata = c_read_data[0];
      3'd2:    host_mem_rdata = c_read_data[1];
      3'd3:    host_mem_rdata = c_read_data[2];
      default: host_mem_rdata = {32'd0, v_read_data};
    endcase
  end

endmodule
