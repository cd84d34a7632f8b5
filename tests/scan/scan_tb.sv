`timescale 1ns/1ps

// Shifts a pseudo-random pattern through all eight scan chains of the final netlist.
module scan_tb;

  `include "chains.svh"

  localparam real SHIFT_PERIOD = 40.0;
  localparam int CHAINS = 8;
  localparam int EXTRA = 200;

  logic        clk = 1'b0;
  logic        s_axi_aclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        s_axi_aresetn = 1'b1;
  logic [7:0]  scan_in = 8'h0;
  wire  [7:0]  scan_out;

  wire         s_axi_awready;
  wire         s_axi_wready;
  wire         s_axi_bvalid;
  wire  [1:0]  s_axi_bresp;
  wire         s_axi_arready;
  wire         s_axi_rvalid;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  wire         irq;
  wire         ld_ready;
  wire         res_valid;
  wire  [63:0] res_data;
  wire         res_last;

  int          longest;
  int          cycles;
  int          errors = 0;
  int          compared [CHAINS];
  int          missed [CHAINS];
  logic [15:0] lfsr [CHAINS];
  localparam int MAX_CYCLES = 16384;
  logic [CHAINS-1:0] applied [0:MAX_CYCLES-1];

  oolong_qp dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_axi_aclk     (s_axi_aclk),
    .s_axi_aresetn  (s_axi_aresetn),
    .s_axi_awvalid  (1'b0),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (12'h0),
    .s_axi_wvalid   (1'b0),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (32'h0),
    .s_axi_wstrb    (4'h0),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (1'b0),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (1'b0),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (12'h0),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (1'b0),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .irq            (irq),
    .ld_valid       (1'b0),
    .ld_data        (64'h0),
    .ld_last        (1'b0),
    .ld_ready       (ld_ready),
    .res_valid      (res_valid),
    .res_data       (res_data),
    .res_last       (res_last),
    .res_ready      (1'b0),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  initial begin
    // The delay file of the script's working folder (scripts/scan_shift_sim.sh).
    $sdf_annotate(`SCAN_SDF, dut);
  end

  // CLOCKS
  // In shift both clock pins carry the tester's 25 MHz clock, in phase.
  always #(SHIFT_PERIOD / 2.0) clk = !clk;

  always @(clk) begin
    s_axi_aclk = clk;
  end

  // SHIFT
  // A bit is applied at a falling edge and taken at the next rising edge. The bit applied at
  // falling edge n is at the end of a chain of length L after L rising edges, so scan_out shows it
  // at falling edge n + L, where it is compared before the next bit is applied.
  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 16'hACE1 ^ (16'h1F35 * (chain + 1));
      compared[chain] = 0;
      missed[chain] = 0;
      if (chain_length(chain) > longest) begin
        longest = chain_length(chain);
      end
    end
    cycles = longest + EXTRA;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FAIL a chain of %0d flops is longer than the testbench holds", longest);
      $finish;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int source;
        source = cycle - chain_length(chain);
        if (source >= 0) begin
          if (scan_out[chain] !== (applied[source][chain] ^ CHAIN_INVERTED[chain])) begin
            errors++;
            missed[chain]++;
            if (errors <= 20) begin
              $display("SCAN FAIL chain %0d bit %0d: scan_out %b, expected %b", chain, source, scan_out[chain],
                       applied[source][chain] ^ CHAIN_INVERTED[chain]);
            end
          end
          compared[chain]++;
        end
        lfsr[chain] = {lfsr[chain][14:0], lfsr[chain][15] ^ lfsr[chain][13] ^ lfsr[chain][12] ^ lfsr[chain][10]};
        scan_in[chain] = lfsr[chain][0];
        applied[cycle][chain] = lfsr[chain][0];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan chain %0d: length %0d, %0d bits compared, %0d wrong", chain, chain_length(chain), compared[chain],
               missed[chain]);
      if (chain_length(chain) == 0 || compared[chain] < EXTRA) begin
        errors++;
        $display("SCAN FAIL chain %0d: %0d flops, %0d bits compared", chain, chain_length(chain), compared[chain]);
      end
    end
    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL %0d mismatches", errors);
    end
    $finish;
  end

endmodule
