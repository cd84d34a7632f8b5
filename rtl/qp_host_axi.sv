// AXI4-Lite slave that hands one access at a time to the core over a four-phase level handshake.
module qp_host_axi (
  input  logic        s_axi_aclk,
  input  logic        axi_rst_n,            // synchronized AXI reset
  input  logic        core_rst_n,           // synchronized core reset of the port registers, a core-domain register
  input  logic        scan_en,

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

  output logic        request,
  output logic        request_write,
  output logic [9:0]  request_address,      // word address
  output logic [31:0] request_wdata,
  output logic [3:0]  request_wstrb,
  input  logic        acknowledge,
  input  logic [31:0] acknowledge_rdata,
  input  logic        acknowledge_error
);

  logic        grant_write;
  logic        grant_read;
  logic        held;
  logic        bvalid;
  logic        rvalid;
  logic        slave_error;
  logic [31:0] rdata;

  logic idle;
  logic write_offered;
  logic taking_write;
  logic taking_read;
  logic taking;
  logic open_access;
  logic access_write;
  logic finish_reset;
  logic finish_acknowledged;
  logic finish;
  logic launch;
  logic capture_enable;
  logic capture_clk;
  logic rdata_enable;
  logic rdata_clk;

  // GRANT
  // Readies are registered one-cycle grants, so the slave takes an access only when it is empty.
  assign idle = !grant_write && !grant_read && !held && !bvalid && !rvalid;
  assign write_offered = s_axi_awvalid && s_axi_wvalid;

  // HANDSHAKE TO THE CORE
  // A grant is taken only if the valids are still high. A master drops them when its own reset
  // asserts, two edges before the slave sees that reset, and a phantom access would follow.
  assign taking_write = grant_write && s_axi_awvalid && s_axi_wvalid;
  assign taking_read = grant_read && s_axi_arvalid;
  assign taking = taking_write || taking_read;
  assign open_access = taking || held;
  assign access_write = taking ? taking_write : request_write;
  assign finish_reset = open_access && !core_rst_n;
  assign finish_acknowledged = held && request && acknowledge && core_rst_n;
  assign finish = finish_reset || finish_acknowledged;
  assign launch = open_access && !request && !acknowledge && core_rst_n;

  always_ff @(posedge s_axi_aclk) begin
    if (!axi_rst_n) begin
      grant_write <= 1'b0;
      grant_read <= 1'b0;
      held <= 1'b0;
      request <= 1'b0;
      bvalid <= 1'b0;
      rvalid <= 1'b0;
      slave_error <= 1'b0;
    end else begin
      grant_write <= idle && core_rst_n && write_offered;
      grant_read <= idle && core_rst_n && s_axi_arvalid && !write_offered;
      held <= open_access && !finish;
      request <= launch || (request && !finish);

      if (finish) begin
        slave_error <= finish_reset || acknowledge_error;
      end

      if (finish && access_write) begin
        bvalid <= 1'b1;
      end else if (s_axi_bready) begin
        bvalid <= 1'b0;
      end

      if (finish && !access_write) begin
        rvalid <= 1'b1;
      end else if (s_axi_rready) begin
        rvalid <= 1'b0;
      end
    end
  end

  // ACCESS CAPTURE
  // These registers are read by the core, so they are cleared synchronously with the request.
  assign capture_enable = taking || !axi_rst_n;

  qp_clock_gate u_capture_gate (
    .clk         (s_axi_aclk),
    .enable      (capture_enable),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (!axi_rst_n) begin
      request_write <= 1'b0;
      request_address <= 10'd0;
      request_wdata <= 32'd0;
      request_wstrb <= 4'd0;
    end else begin
      request_write <= taking_write;
      request_address <= taking_write ? s_axi_awaddr[11:2] : s_axi_araddr[11:2];
      request_wdata <= s_axi_wdata;
      request_wstrb <= taking_write ? s_axi_wstrb : 4'd0;
    end
  end

  // READ DATA
  assign rdata_enable = finish && !access_write;

  qp_clock_gate u_rdata_gate (
    .clk         (s_axi_aclk),
    .enable      (rdata_enable),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rdata <= finish_reset ? 32'd0 : acknowledge_rdata;
  end

  // OUTPUTS
  assign s_axi_awready = grant_write;
  assign s_axi_wready = grant_write;
  assign s_axi_arready = grant_read;
  assign s_axi_bvalid = bvalid;
  assign s_axi_bresp = {slave_error, 1'b0};
  assign s_axi_rvalid = rvalid;
  assign s_axi_rdata = rdata;
  assign s_axi_rresp = {slave_error, 1'b0};

endmodule
