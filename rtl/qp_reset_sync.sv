// Two-flop reset synchronizer, bypassed in test mode.
module qp_reset_sync (
  input  logic clk,
  input  logic reset_n,        // reset pin, asynchronous
  input  logic test_mode,
  output logic reset_sync_n
);

  logic stage_first;
  logic stage_second;

  // Assertion and release both pass the two stages, so the domain sees the reset change only at a
  // clock edge. The flops have no reset of their own.
  always_ff @(posedge clk) begin
    stage_first <= reset_n;
    stage_second <= stage_first;
  end

  // TEST BYPASS
  assign reset_sync_n = test_mode ? reset_n : stage_second;

endmodule
