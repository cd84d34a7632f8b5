// Core-side register file: access handshake, start acceptance, interrupts and counters readout.
module qp_host_regs (
  input  logic        clk,
  input  logic        rst_n,                // synchronized core reset
  input  logic        port_rst_n,           // the same, one clk edge earlier
  input  logic        scan_en,
  input  logic        axi_rst_n,            // synchronized AXI reset, an AXI-domain register

  input  logic        request,
  input  logic        request_write,
  input  logic [9:0]  request_address,
  input  logic [31:0] request_wdata,
  input  logic [3:0]  request_wstrb,
  output logic        acknowledge,
  output logic [31:0] acknowledge_rdata,
  output logic        acknowledge_error,

  input  logic        loaded,
  input  logic [5:0]  loaded_n,
  input  logic [6:0]  loaded_m,
  input  logic        frame_error,          // one-cycle
  input  logic        result_sent,          // one-cycle
  output logic        load_hold,            // no load beat may be taken in the next cycle
  output logic [15:0] solve_number,

  output logic        core_start,
  output logic [31:0] cfg_tol_violation,
  output logic [31:0] cfg_tol_dependence,
  output logic [15:0] cfg_iteration_limit,
  input  logic        core_done,
  input  logic [2:0]  core_status,
  input  logic [5:0]  core_active_count,
  input  logic [15:0] perf_iterations,
  input  logic [31:0] perf_cycles,
  input  logic [15:0] perf_adds,
  input  logic [15:0] perf_drops,
  input  logic [15:0] perf_max_add_cycles,
  input  logic [7:0]  perf_max_rotation_cycles,

  output logic        irq
);

  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_CONTROL = 10'h001;
  localparam logic [9:0] ADDRESS_STATUS = 10'h002;
  localparam logic [9:0] ADDRESS_INT_STATUS = 10'h003;
  localparam logic [9:0] ADDRESS_INT_ENABLE = 10'h004;
  localparam logic [9:0] ADDRESS_TOL_VIOLATION = 10'h005;
  localparam logic [9:0] ADDRESS_TOL_DEPENDENCE = 10'h006;
  localparam logic [9:0] ADDRESS_ITERATION_LIMIT = 10'h007;
  localparam logic [9:0] ADDRESS_SOLVE_COUNT = 10'h008;
  localparam logic [9:0] ADDRESS_PERF_CYCLES = 10'h010;
  localparam logic [9:0] ADDRESS_PERF_ITERATIONS = 10'h011;
  localparam logic [9:0] ADDRESS_PERF_ADDS = 10'h012;
  localparam logic [9:0] ADDRESS_PERF_DROPS = 10'h013;
  localparam logic [9:0] ADDRESS_PERF_MAX_ADD = 10'h014;
  localparam logic [9:0] ADDRESS_PERF_MAX_ROTATION = 10'h015;

  localparam logic [31:0] ID_VALUE = 32'h51A0_0100;
  localparam logic [31:0] TOLERANCE_RESET = 32'h3586_37BD;   // 1e-6
  localparam logic [15:0] ITERATION_LIMIT_RESET = 16'd200;

  logic [3:0]  int_status;
  logic [3:0]  int_enable;
  logic [31:0] solve_count;
  logic        start_request;
  logic        solving;
  logic        pending;
  logic [2:0]  last_status;
  logic [5:0]  last_active_count;

  logic        perform;
  logic        write_access;
  logic        start_write;
  logic        accept;
  logic        refuse;
  logic [3:0]  int_clear;
  logic [3:0]  int_set;
  logic [3:0]  tol_violation_write;
  logic [3:0]  tol_dependence_write;
  logic [1:0]  iteration_limit_write;
  logic        config_enable;
  logic        config_clk;
  logic        rdata_enable;
  logic        rdata_clk;
  logic        count_clk;
  logic [31:0] status_word;
  logic [31:0] read_value;
  logic        read_error;

  // ACCESS HANDSHAKE
  // The access is performed at the one edge that sees the request with the acknowledge low. A
  // request is ignored while the AXI side is in reset, because its fields are being cleared. The
  // handshake takes the port reset, as the AXI slave does, so no access is performed at an edge at
  // which the slave sees the core in reset, nor at one at which the registers are in reset.
  assign perform = request && !acknowledge && axi_rst_n && port_rst_n;
  assign write_access = perform && request_write;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request && (acknowledge || axi_rst_n);
    end
  end

  // WRITE DECODE
  assign start_write = write_access && (request_address == ADDRESS_CONTROL) && request_wstrb[0] && request_wdata[0];
  assign int_clear = (write_access && (request_address == ADDRESS_INT_STATUS) && request_wstrb[0]) ? request_wdata[3:0] : 4'd0;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      tol_violation_write[i] = write_access && (request_address == ADDRESS_TOL_VIOLATION) && request_wstrb[i];
      tol_dependence_write[i] = write_access && (request_address == ADDRESS_TOL_DEPENDENCE) && request_wstrb[i];
    end
    for (int i = 0; i < 2; i++) begin
      iteration_limit_write[i] = write_access && (request_address == ADDRESS_ITERATION_LIMIT) && request_wstrb[i];
    end
  end

  // START
  // A START write is judged one edge later, so that a load beat taken at the same edge as the
  // write has already cleared loaded. The load port is held for that cycle.
  assign accept = start_request && loaded && !solving && !pending;
  assign refuse = start_request && !accept;
  assign load_hold = start_write || accept || solving || (pending && !result_sent);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_request <= 1'b0;
      core_start <= 1'b0;
      solving <= 1'b0;
      pending <= 1'b0;
      last_status <= 3'd0;
      last_active_count <= 6'd0;
    end else begin
      start_request <= start_write;
      core_start <= accept;
      solving <= accept || (solving && !core_done);
      pending <= core_done || (pending && !result_sent);
      if (core_done) begin
        last_status <= core_status;
        last_active_count <= core_active_count;
      end
    end
  end

  // SOLVE COUNTER
  // The counter is a gated group, so that accept, which starts from loaded in the load port, ends
  // at one gate enable and not at 32 flop selects.
  qp_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      solve_count <= 32'd0;
    end else begin
      solve_count <= solve_count + 32'd1;
    end
  end

  assign solve_number = solve_count[15:0];

  // INTERRUPTS
  // A bit set by the block at the same edge as a write-one-to-clear stays set.
  assign int_set = {result_sent, refuse, frame_error, core_done};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      int_status <= 4'd0;
      int_enable <= 4'd0;
    end else begin
      int_status <= (int_status & ~int_clear) | int_set;
      if (write_access && (request_address == ADDRESS_INT_ENABLE) && request_wstrb[0]) begin
        int_enable <= request_wdata[3:0];
      end
    end
  end

  // irq leaves the block from this register, so it is cleared at a clock edge only, by the port
  // reset.
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(int_status & int_enable);
    end
  end

  // CONFIGURATION
  assign config_enable = (|tol_violation_write) || (|tol_dependence_write) || (|iteration_limit_write);

  qp_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_enable),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_tol_violation <= TOLERANCE_RESET;
      cfg_tol_dependence <= TOLERANCE_RESET;
      cfg_iteration_limit <= ITERATION_LIMIT_RESET;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (tol_violation_write[i]) begin
          cfg_tol_violation[8*i +: 8] <= request_wdata[8*i +: 8];
        end
        if (tol_dependence_write[i]) begin
          cfg_tol_dependence[8*i +: 8] <= request_wdata[8*i +: 8];
        end
      end
      for (int i = 0; i < 2; i++) begin
        if (iteration_limit_write[i]) begin
          cfg_iteration_limit[8*i +: 8] <= request_wdata[8*i +: 8];
        end
      end
    end
  end

  // READ MUX
  assign status_word = {1'b0, loaded_m, 2'b0, loaded_n, 2'b0, last_active_count, 1'b0, last_status, 1'b0, pending, loaded, solving};

  always_comb begin
    read_value = 32'd0;
    read_error = 1'b0;
    case (request_address)
      ADDRESS_ID: read_value = ID_VALUE;
      ADDRESS_CONTROL: read_value = 32'd0;
      ADDRESS_STATUS: read_value = status_word;
      ADDRESS_INT_STATUS: read_value = {28'd0, int_status};
      ADDRESS_INT_ENABLE: read_value = {28'd0, int_enable};
      ADDRESS_TOL_VIOLATION: read_value = cfg_tol_violation;
      ADDRESS_TOL_DEPENDENCE: read_value = cfg_tol_dependence;
      ADDRESS_ITERATION_LIMIT: read_value = {16'd0, cfg_iteration_limit};
      ADDRESS_SOLVE_COUNT: read_value = solve_count;
      ADDRESS_PERF_CYCLES: read_value = perf_cycles;
      ADDRESS_PERF_ITERATIONS: read_value = {16'd0, perf_iterations};
      ADDRESS_PERF_ADDS: read_value = {16'd0, perf_adds};
      ADDRESS_PERF_DROPS: read_value = {16'd0, perf_drops};
      ADDRESS_PERF_MAX_ADD: read_value = {16'd0, perf_max_add_cycles};
      ADDRESS_PERF_MAX_ROTATION: read_value = {24'd0, perf_max_rotation_cycles};
      default: read_error = 1'b1;
    endcase
  end

  // READ DATA TO THE AXI SIDE
  // Sent across the clocks, so cleared synchronously like the acknowledge.
  assign rdata_enable = perform || !port_rst_n;

  qp_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (rdata_enable),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (!port_rst_n) begin
      acknowledge_rdata <= 32'd0;
      acknowledge_error <= 1'b0;
    end else begin
      acknowledge_rdata <= request_write ? 32'd0 : read_value;
      acknowledge_error <= read_error;
    end
  end

endmodule
