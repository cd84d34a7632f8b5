// Radix-4 Booth product of two 24-bit magnitudes, left in carry-save form.
module qp_mul24 #(
  parameter int WIDTH = 50                // sum + carry equals x * y modulo 2^WIDTH
) (
  input  logic [23:0]      x,             // multiplicand
  input  logic [23:0]      y,             // multiplier, recoded
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  // Each signed row i is stored as {~neg, row ^ neg}, which adds 2^(25+2i).
  // The total of these offsets is removed by the constant row below.
  localparam logic [WIDTH-1:0] OFFSET = WIDTH'(48'hAAAAAA000000);
  localparam logic [WIDTH-1:0] CORRECTION = ~OFFSET + WIDTH'(1);

  logic [25:0]      multiplier;
  logic [WIDTH-1:0] rows [13];
  logic [WIDTH-1:0] level1 [9];
  logic [WIDTH-1:0] level2 [6];
  logic [WIDTH-1:0] level3 [4];
  logic [WIDTH-1:0] level4 [3];
  logic [WIDTH-1:0] level5 [2];

  assign multiplier = {2'b00, y};

  // BOOTH ROWS
  always_comb begin
    logic        previous;
    logic        one;
    logic        two;
    logic        negative;
    logic [24:0] magnitude;
    logic [25:0] row;
    for (int i = 0; i < 13; i++) begin
      previous = (i == 0) ? 1'b0 : multiplier[2*i-1];
      one = multiplier[2*i] ^ previous;
      two = (multiplier[2*i+1] & ~multiplier[2*i] & ~previous) | (~multiplier[2*i+1] & multiplier[2*i] & previous);
      negative = multiplier[2*i+1];
      magnitude = ({25{one}} & {1'b0, x}) | ({25{two}} & {x, 1'b0});
      row = {~negative, magnitude ^ {25{negative}}};
      rows[i] = WIDTH'(row) << (2 * i);
    end
    rows[12] = WIDTH'(multiplier[23] ? x : 24'd0) << 24;

    // the +1 of each negated row goes into a free slot of the next row
    for (int i = 0; i < 12; i++) begin
      rows[i+1][2*i] = multiplier[2*i+1];
    end
  end

  // CARRY-SAVE TREE
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      level1[2*g]   = rows[3*g] ^ rows[3*g+1] ^ rows[3*g+2];
      level1[2*g+1] = ((rows[3*g] & rows[3*g+1]) | (rows[3*g+2] & (rows[3*g] | rows[3*g+1]))) << 1;
    end
    level1[8] = rows[12];

    for (int g = 0; g < 3; g++) begin
      level2[2*g]   = level1[3*g] ^ level1[3*g+1] ^ level1[3*g+2];
      level2[2*g+1] = ((level1[3*g] & level1[3*g+1]) | (level1[3*g+2] & (level1[3*g] | level1[3*g+1]))) << 1;
    end

    for (int g = 0; g < 2; g++) begin
      level3[2*g]   = level2[3*g] ^ level2[3*g+1] ^ level2[3*g+2];
      level3[2*g+1] = ((level2[3*g] & level2[3*g+1]) | (level2[3*g+2] & (level2[3*g] | level2[3*g+1]))) << 1;
    end

    level4[0] = level3[0] ^ level3[1] ^ level3[2];
    level4[1] = ((level3[0] & level3[1]) | (level3[2] & (level3[0] | level3[1]))) << 1;
    level4[2] = level3[3];

    level5[0] = level4[0] ^ level4[1] ^ level4[2];
    level5[1] = ((level4[0] & level4[1]) | (level4[2] & (level4[0] | level4[1]))) << 1;
  end

  // OFFSET REMOVAL
  assign sum = level5[0] ^ level5[1] ^ CORRECTION;
  assign carry = ((level5[0] & level5[1]) | (CORRECTION & (level5[0] | level5[1]))) << 1;

endmodule
