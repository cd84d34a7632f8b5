// Single-port 512x64 SRAM with registered read data and a write register beside the macro.
module qp_sram_1p_512x64 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [8:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic [63:0] macro_read_data;
  logic        write_pending;
  logic [8:0]  write_address;
  logic [63:0] macro_write_data;

  // WRITE REGISTER
  // A write is taken into these registers and performed in the next cycle, so the write data and
  // address cross the die in a cycle of their own and leave for the macro pins from here. A read
  // requested in the cycle after a write is not performed. Only the load port writes these
  // macros, and the engine reads them no earlier than two cycles after the last write.
  // Address and data load only on this macro's own writes. Loaded on every edge, the banks of the
  // four wrappers were equal, and synthesis merged them into one bank far from three of the macros.
  always_ff @(posedge clk) begin
    write_pending <= enable & write_enable;
    if (enable & write_enable) begin
      write_address <= address;
      macro_write_data <= write_data;
    end
  end

  // Read enable is low on a write, to avoid a write-through that would change the held output.
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (write_pending | (enable & ~write_enable)),
    .A_WEN       (write_pending),
    .A_REN       (~write_pending),
    .A_ADDR      (write_pending ? write_address : address),
    .A_DIN       (macro_write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_read_data),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // CAPTURE
  // The macro holds its output from one read to the next, so capturing at every edge keeps
  // read_data until the next read completes and leaves no logic between the pins and the flops.
  always_ff @(posedge clk) begin
    read_data <= macro_read_data;
  end

endmodule
