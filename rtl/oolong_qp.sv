// Top level of the QP solver block: reset synchronizers, host interface and the engine.
module oolong_qp #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        s_axi_aclk,
  input  logic        s_axi_aresetn,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  output logic        irq,

  input  logic        ld_valid,
  input  logic [63:0] ld_data,
  input  logic        ld_last,
  output logic        ld_ready,

  output logic        res_valid,
  output logic [63:0] res_data,
  output logic        res_last,
  input  logic        res_ready,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam logic [2:0] SELECT_V = 3'd4;

  logic        port_rst_n;                  // core reset of the port registers, two stages
  logic        core_rst_n;                  // core reset of the logic behind them, one edge later
  logic        axi_rst_n;

  logic        request;
  logic        request_write;
  logic [9:0]  request_address;
  logic [31:0] request_wdata;
  logic [3:0]  request_wstrb;
  logic        acknowledge;
  logic [31:0] acknowledge_rdata;
  logic        acknowledge_error;

  logic        loaded;
  logic [5:0]  loaded_n;
  logic [6:0]  loaded_m;
  logic        frame_error;
  logic        load_hold;
  logic        load_mem_valid;
  logic [2:0]  load_mem_select;
  logic [8:0]  load_mem_address;
  logic [63:0] load_mem_wdata;

  logic        result_sent;
  logic [15:0] solve_number;
  logic        result_mem_valid;
  logic [8:0]  result_mem_address;

  logic        core_start;
  logic [31:0] cfg_tol_violation;
  logic [31:0] cfg_tol_dependence;
  logic [15:0] cfg_iteration_limit;
  logic        core_busy;
  logic        core_done;
  logic [2:0]  core_status;
  logic [5:0]  core_active_count;
  logic [15:0] perf_iterations;
  logic [31:0] perf_cycles;
  logic [15:0] perf_adds;
  logic [15:0] perf_drops;
  logic [15:0] perf_max_add_cycles;
  logic [7:0]  perf_max_rotation_cycles;
  logic        host_mem_valid;
  logic        host_mem_write;
  logic [2:0]  host_mem_select;
  logic [8:0]  host_mem_address;
  logic [63:0] host_mem_wdata;
  logic        host_mem_rvalid;
  logic [63:0] host_mem_rdata;

  // RESETS
  // The registers that hold a port's handshake (ld_ready, res_valid, res_last, irq and the core's
  // side of the access handshake) are cleared by the port reset, and everything behind them by the
  // core reset, which falls and rises one clk edge later. So a port refuses or withholds every
  // transfer at every edge at which the logic behind it is in reset.
  qp_reset_sync #(
    .LATE (1'b1)
  ) u_core_reset (
    .clk          (clk),
    .reset_n      (rst_n),
    .test_mode    (test_mode),
    .reset_sync_n (port_rst_n),
    .reset_late_n (core_rst_n)
  );

  qp_reset_sync u_axi_reset (
    .clk          (s_axi_aclk),
    .reset_n      (s_axi_aresetn),
    .test_mode    (test_mode),
    .reset_sync_n (axi_rst_n),
    .reset_late_n ()
  );

  // HOST INTERFACE
  qp_host_axi u_host_axi (
    .s_axi_aclk        (s_axi_aclk),
    .axi_rst_n         (axi_rst_n),
    .core_rst_n        (port_rst_n),
    .scan_en           (scan_en),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .request           (request),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_wdata     (request_wdata),
    .request_wstrb     (request_wstrb),
    .acknowledge       (acknowledge),
    .acknowledge_rdata (acknowledge_rdata),
    .acknowledge_error (acknowledge_error)
  );

  qp_host_regs u_host_regs (
    .clk                      (clk),
    .rst_n                    (core_rst_n),
    .port_rst_n               (port_rst_n),
    .scan_en                  (scan_en),
    .axi_rst_n                (axi_rst_n),
    .request                  (request),
    .request_write            (request_write),
    .request_address          (request_address),
    .request_wdata            (request_wdata),
    .request_wstrb            (request_wstrb),
    .acknowledge              (acknowledge),
    .acknowledge_rdata        (acknowledge_rdata),
    .acknowledge_error        (acknowledge_error),
    .loaded                   (loaded),
    .loaded_n                 (loaded_n),
    .loaded_m                 (loaded_m),
    .frame_error              (frame_error),
    .result_sent              (result_sent),
    .load_hold                (load_hold),
    .solve_number             (solve_number),
    .core_start               (core_start),
    .cfg_tol_violation        (cfg_tol_violation),
    .cfg_tol_dependence       (cfg_tol_dependence),
    .cfg_iteration_limit      (cfg_iteration_limit),
    .core_done                (core_done),
    .core_status              (core_status),
    .core_active_count        (core_active_count),
    .perf_iterations          (perf_iterations),
    .perf_cycles              (perf_cycles),
    .perf_adds                (perf_adds),
    .perf_drops               (perf_drops),
    .perf_max_add_cycles      (perf_max_add_cycles),
    .perf_max_rotation_cycles (perf_max_rotation_cycles),
    .irq                      (irq)
  );

  qp_load u_load (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .port_rst_n  (port_rst_n),
    .scan_en     (scan_en),
    .ld_valid    (ld_valid),
    .ld_data     (ld_data),
    .ld_last     (ld_last),
    .ld_ready    (ld_ready),
    .hold        (load_hold),
    .loaded      (loaded),
    .loaded_n    (loaded_n),
    .loaded_m    (loaded_m),
    .frame_error (frame_error),
    .mem_valid   (load_mem_valid),
    .mem_select  (load_mem_select),
    .mem_address (load_mem_address),
    .mem_wdata   (load_mem_wdata)
  );

  qp_result u_result (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .port_rst_n   (port_rst_n),
    .scan_en      (scan_en),
    .solve_done   (core_done),
    .n            (loaded_n),
    .active_count (core_active_count),
    .status       (core_status),
    .iterations   (perf_iterations[9:0]),
    .solve_number (solve_number),
    .mem_valid    (result_mem_valid),
    .mem_address  (result_mem_address),
    .mem_rvalid   (host_mem_rvalid),
    .mem_rdata    (host_mem_rdata[31:0]),
    .res_valid    (res_valid),
    .res_data     (res_data),
    .res_last     (res_last),
    .res_ready    (res_ready),
    .result_sent  (result_sent)
  );

  // HOST MEMORY PORT
  // Loading and result reads never overlap, because the load port is held while a result is pending.
  assign host_mem_valid = load_mem_valid || result_mem_valid;
  assign host_mem_write = load_mem_valid;
  assign host_mem_select = load_mem_valid ? load_mem_select : SELECT_V;
  assign host_mem_address = load_mem_valid ? load_mem_address : result_mem_address;
  assign host_mem_wdata = load_mem_wdata;

  // ENGINE
  qp_core #(
    .LANES (LANES)
  ) u_core (
    .clk                      (clk),
    .rst_n                    (core_rst_n),
    .scan_en                  (scan_en),
    .start                    (core_start),
    .cfg_n                    (loaded_n),
    .cfg_m                    (loaded_m),
    .cfg_tol_violation        (cfg_tol_violation),
    .cfg_tol_dependence       (cfg_tol_dependence),
    .cfg_iteration_limit      (cfg_iteration_limit),
    .busy                     (core_busy),
    .done                     (core_done),
    .status                   (core_status),
    .active_count             (core_active_count),
    .perf_iterations          (perf_iterations),
    .perf_cycles              (perf_cycles),
    .perf_adds                (perf_adds),
    .perf_drops               (perf_drops),
    .perf_max_add_cycles      (perf_max_add_cycles),
    .perf_max_rotation_cycles (perf_max_rotation_cycles),
    .host_mem_valid           (host_mem_valid),
    .host_mem_write           (host_mem_write),
    .host_mem_select          (host_mem_select),
    .host_mem_address         (host_mem_address),
    .host_mem_wdata           (host_mem_wdata),
    .host_mem_rvalid          (host_mem_rvalid),
    .host_mem_rdata           (host_mem_rdata)
  );

  // SCAN
  // The chains are stitched after placement and drive these pins then.
  assign scan_out = 8'd0;

endmodule
