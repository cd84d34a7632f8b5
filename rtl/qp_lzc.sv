// Leading-zero counter built as a balanced tree.
module qp_lzc #(
  parameter int WIDTH = 32,
  parameter int COUNT_BITS = $clog2(WIDTH + 1)
) (
  input  logic [WIDTH-1:0]      value,
  output logic [COUNT_BITS-1:0] count,    // WIDTH when value is zero
  output logic                  all_zero
);

  localparam int LEVELS = $clog2(WIDTH);
  localparam int PADDED = 1 << LEVELS;

  // node n of level k covers 2^k bits, counted from the top
  logic [PADDED-1:0] found [LEVELS+1];
  logic [LEVELS:0]   zeros [LEVELS+1][PADDED];
  logic [PADDED-1:0] padded;

  assign padded = {value, {(PADDED - WIDTH){1'b0}}};

  always_comb begin
    for (int n = 0; n < PADDED; n++) begin
      found[0][n] = padded[PADDED-1-n];
      zeros[0][n] = '0;
    end
    for (int k = 1; k <= LEVELS; k++) begin
      for (int n = 0; n < PADDED; n++) begin
        found[k][n] = 1'b0;
        zeros[k][n] = '0;
      end
      for (int n = 0; n < (PADDED >> k); n++) begin
        found[k][n] = found[k-1][2*n] | found[k-1][2*n+1];
        if (found[k-1][2*n]) begin
          zeros[k][n] = zeros[k-1][2*n];
        end
        else begin
          zeros[k][n] = zeros[k-1][2*n+1] | ((LEVELS+1)'(1) << (k - 1));
        end
      end
    end
  end

  assign all_zero = ~found[LEVELS][0];
  assign count = all_zero ? COUNT_BITS'(WIDTH) : COUNT_BITS'(zeros[LEVELS][0]);

endmodule
