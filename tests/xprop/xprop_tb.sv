`timescale 1ns/1ps

// Four-state check that every control output of the block is known once the resets have acted.
module xprop_tb;

  localparam real CLK_PERIOD = 8.695;
  localparam int RESET_CYCLES = 8;
  localparam int SETTLE_CYCLES = 6;
  localparam int WATCHDOG_CYCLES = 4000;

  logic        clk = 1'b0;
  logic        s_axi_aclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        s_axi_aresetn = 1'b0;

  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr = 12'h0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata = 32'h0;
  logic [3:0]  s_axi_wstrb = 4'h0;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr = 12'h0;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;

  logic        irq;

  logic        ld_valid = 1'b0;
  logic [63:0] ld_data = 64'h0;
  logic        ld_last = 1'b0;
  logic        ld_ready;

  logic        res_valid;
  logic [63:0] res_data;
  logic        res_last;
  logic        res_ready = 1'b1;

  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = 8'h0;
  logic [7:0]  scan_out;

  logic        checking = 1'b0;
  int          errors = 0;
  int          checked = 0;
  logic [31:0] read_word;
  logic [1:0]  read_resp;

  oolong_qp dut (.*);

  // CLOCKS
  // s_axi_aclk is clk divided by two, rising edges aligned.
  always #(CLK_PERIOD / 2.0) clk = !clk;

  always @(posedge clk) begin
    s_axi_aclk <= !s_axi_aclk;
  end

  // CONTROL OUTPUTS
  // Checked on the falling edge of clk, away from the register updates.
  always @(negedge clk) begin
    if (checking) begin
      checked = checked + 1;
      expect_known("s_axi_awready", ^s_axi_awready);
      expect_known("s_axi_wready", ^s_axi_wready);
      expect_known("s_axi_bvalid", ^s_axi_bvalid);
      expect_known("s_axi_arready", ^s_axi_arready);
      expect_known("s_axi_rvalid", ^s_axi_rvalid);
      expect_known("irq", ^irq);
      expect_known("ld_ready", ^ld_ready);
      expect_known("res_valid", ^res_valid);
      expect_known("scan_out", ^scan_out);
      if (s_axi_bvalid === 1'b1) begin
        expect_known("s_axi_bresp", ^s_axi_bresp);
      end
      if (s_axi_rvalid === 1'b1) begin
        expect_known("s_axi_rresp", ^s_axi_rresp);
        expect_known("s_axi_rdata", ^s_axi_rdata);
      end
      if (res_valid === 1'b1) begin
        expect_known("res_last", ^res_last);
      end
    end
  end

  task automatic expect_known(input string name, input logic parity);
    if (parity === 1'bx || parity === 1'bz) begin
      errors = errors + 1;
      if (errors <= 20) begin
        $display("XPROP FAIL %s unknown at %0t", name, $time);
      end
    end
  endtask

  // AXI ACCESSES
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge s_axi_aclk);
    s_axi_awaddr <= address;
    s_axi_awvalid <= 1'b1;
    s_axi_wdata <= data;
    s_axi_wstrb <= 4'hf;
    s_axi_wvalid <= 1'b1;
    s_axi_bready <= 1'b1;
    do @(posedge s_axi_aclk); while (!(s_axi_awready === 1'b1 && s_axi_wready === 1'b1));
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid <= 1'b0;
    while (s_axi_bvalid !== 1'b1) @(posedge s_axi_aclk);
    @(posedge s_axi_aclk);
    s_axi_bready <= 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    @(posedge s_axi_aclk);
    s_axi_araddr <= address;
    s_axi_arvalid <= 1'b1;
    s_axi_rready <= 1'b1;
    do @(posedge s_axi_aclk); while (s_axi_arready !== 1'b1);
    s_axi_arvalid <= 1'b0;
    while (s_axi_rvalid !== 1'b1) @(posedge s_axi_aclk);
    data = s_axi_rdata;
    response = s_axi_rresp;
    @(posedge s_axi_aclk);
    s_axi_rready <= 1'b0;
  endtask

  // LOAD BEAT
  task automatic load_beat(input logic [63:0] data, input logic last);
    @(posedge clk);
    ld_data <= data;
    ld_last <= last;
    ld_valid <= 1'b1;
    do @(posedge clk); while (ld_ready !== 1'b1);
    ld_valid <= 1'b0;
    ld_last <= 1'b0;
  endtask

  // SEQUENCE
  initial begin
    repeat (2 * RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    s_axi_aresetn <= 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk);
    checking <= 1'b1;

    // Identifier and status straight after reset
    axi_read(12'h000, read_word, read_resp);
    if (read_word !== 32'h51A0_0100) begin
      errors = errors + 1;
      $display("XPROP FAIL ID reads %h", read_word);
    end
    axi_read(12'h008, read_word, read_resp);

    // Interrupts enabled, then a refused start and a bad frame raise them
    axi_write(12'h010, 32'h0000_000f);
    axi_write(12'h004, 32'h0000_0001);
    load_beat(64'h0BAD_0000_0000_0001, 1'b1);
    repeat (20) @(posedge clk);
    axi_read(12'h00C, read_word, read_resp);
    if (^read_word === 1'bx) begin
      errors = errors + 1;
      $display("XPROP FAIL INT_STATUS reads %h", read_word);
    end
    axi_write(12'h00C, 32'h0000_000f);
    repeat (20) @(posedge clk);

    // Core reset alone, then the AXI reset alone
    rst_n <= 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk);
    axi_read(12'h008, read_word, read_resp);
    @(posedge s_axi_aclk);
    s_axi_aresetn <= 1'b0;
    repeat (RESET_CYCLES) @(posedge s_axi_aclk);
    s_axi_aresetn <= 1'b1;
    repeat (SETTLE_CYCLES) @(posedge s_axi_aclk);
    axi_read(12'h000, read_word, read_resp);
    repeat (10) @(posedge clk);

    if (errors == 0 && checked > 0) begin
      $display("XPROP PASS %0d cycles checked", checked);
    end else begin
      $display("XPROP FAIL %0d unknown values in %0d cycles", errors, checked);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("XPROP FAIL watchdog after %0d cycles", WATCHDOG_CYCLES);
    $finish;
  end

endmodule
