// Reset synchronizer: two flops, bypassed in test mode. With LATE set, a third flop gives a copy
// one edge later, so that a domain can clear its port registers at the second stage and the logic
// behind them at the third.
module qp_reset_sync #(
  parameter bit LATE = 1'b0
) (
  input  logic clk,
  input  logic reset_n,        // reset pin, asynchronous
  input  logic test_mode,
  output logic reset_sync_n,   // after two stages
  output logic reset_late_n    // after three stages with LATE, else equal to reset_sync_n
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

  if (LATE) begin : g_late
    logic stage_third;

    always_ff @(posedge clk) begin
      stage_third <= stage_second;
    end

    assign reset_late_n = test_mode ? reset_n : stage_third;
  end else begin : g_same
    assign reset_late_n = reset_sync_n;
  end

endmodule
