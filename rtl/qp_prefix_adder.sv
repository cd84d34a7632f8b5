// Han-Carlson prefix adder giving both x + y and x + y + 1.
module qp_prefix_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] x,
  input  logic [WIDTH-1:0] y,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] sum_plus_one,
  output logic             carry,          // carry out of x + y
  output logic             carry_plus_one  // carry out of x + y + 1
);

  localparam int SPANS = (WIDTH > 2) ? $clog2(WIDTH) - 1 : 0;

  logic [WIDTH-1:0] propagate;
  logic [WIDTH-1:0] generate_bits;
  logic [WIDTH-1:0] group_generate [SPANS+1];
  logic [WIDTH-1:0] group_propagate [SPANS+1];
  logic [WIDTH-1:0] prefix_generate;
  logic [WIDTH-1:0] prefix_propagate;
  logic [WIDTH:0]   carry_in;
  logic [WIDTH:0]   carry_in_plus_one;

  assign propagate = x ^ y;
  assign generate_bits = x & y;

  // Odd bits form pairs with the bit below, then a Kogge-Stone tree runs
  // over the odd bits only, and the even bits take their prefix last.
  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      if ((i % 2) == 1) begin
        group_generate[0][i] = generate_bits[i] | (propagate[i] & generate_bits[i-1]);
        group_propagate[0][i] = propagate[i] & propagate[i-1];
      end
      else begin
        group_generate[0][i] = generate_bits[i];
        group_propagate[0][i] = propagate[i];
      end
    end
    for (int k = 1; k <= SPANS; k++) begin
      for (int i = 0; i < WIDTH; i++) begin
        if ((i % 2) == 1 && i >= (1 << k) + 1) begin
          group_generate[k][i] = group_generate[k-1][i] | (group_propagate[k-1][i] & group_generate[k-1][i - (1 << k)]);
          group_propagate[k][i] = group_propagate[k-1][i] & group_propagate[k-1][i - (1 << k)];
        end
        else begin
          group_generate[k][i] = group_generate[k-1][i];
          group_propagate[k][i] = group_propagate[k-1][i];
        end
      end
    end
    for (int i = 0; i < WIDTH; i++) begin
      if ((i % 2) == 0 && i > 0) begin
        prefix_generate[i] = generate_bits[i] | (propagate[i] & group_generate[SPANS][i-1]);
        prefix_propagate[i] = propagate[i] & group_propagate[SPANS][i-1];
      end
      else begin
        prefix_generate[i] = group_generate[SPANS][i];
        prefix_propagate[i] = group_propagate[SPANS][i];
      end
    end
  end

  // SUMS
  assign carry_in = {prefix_generate, 1'b0};
  assign carry_in_plus_one = {prefix_generate | prefix_propagate, 1'b1};
  assign sum = propagate ^ carry_in[WIDTH-1:0];
  assign sum_plus_one = propagate ^ carry_in_plus_one[WIDTH-1:0];
  assign carry = carry_in[WIDTH];
  assign carry_plus_one = carry_in_plus_one[WIDTH];

endmodule
