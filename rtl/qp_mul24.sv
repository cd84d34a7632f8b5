// Radix-4 Booth product of a magnitude and a recoded 24-bit magnitude, left in carry-save form.
module qp_mul24 #(
  parameter int X_WIDTH = 24,             // multiplicand width
  parameter int WIDTH = 50,               // sum + carry is kept modulo 2^WIDTH
  parameter bit REMOVE_OFFSET = 1'b1      // clear to keep the fixed row offset in the sum
) (
  input  logic [X_WIDTH-1:0] x,           // multiplicand
  input  logic [12:0]        one,         // multiplier digits from qp_booth_recode
  input  logic [12:0]        two,
  input  logic [12:0]        negative,
  output logic [WIDTH-1:0]   sum,
  output logic [WIDTH-1:0]   carry
);

  // Each signed row i is stored as {~neg, row ^ neg}, which adds
  // 2^(X_WIDTH+1+2i). The total is removed by a constant folded into the free
  // upper bits of row 0, so it costs no tree level, or it is left in when two
  // equal trees are subtracted and the offsets cancel.
  function automatic logic [WIDTH-1:0] row_offset();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int i = 0; i < 12; i++) begin
      total = total + (WIDTH'(1) << (X_WIDTH + 1 + 2 * i));
    end
    return total;
  endfunction

  localparam logic [WIDTH-1:0] CORRECTION = ~row_offset() + WIDTH'(1);
  localparam int HIGH_WIDTH = WIDTH - X_WIDTH - 1;
  localparam logic [HIGH_WIDTH-1:0] HIGH_NEGATIVE = HIGH_WIDTH'(CORRECTION >> (X_WIDTH + 1));
  localparam logic [HIGH_WIDTH-1:0] HIGH_POSITIVE = HIGH_NEGATIVE + HIGH_WIDTH'(1);

  logic [WIDTH-1:0] rows [13];
  logic [WIDTH-1:0] level1 [9];
  logic [WIDTH-1:0] level2 [6];
  logic [WIDTH-1:0] level3 [4];
  logic [WIDTH-1:0] level4 [3];
  logic [WIDTH-1:0] level5 [2];

  // BOOTH ROWS
  // The top digit of a 24-bit magnitude is 0 or 1, so its row is unsigned.
  always_comb begin
    logic [X_WIDTH:0]   magnitude;
    logic [X_WIDTH+1:0] row;
    for (int i = 0; i < 12; i++) begin
      magnitude = ({(X_WIDTH+1){one[i]}} & {1'b0, x}) | ({(X_WIDTH+1){two[i]}} & {x, 1'b0});
      row = {~negative[i], magnitude ^ {(X_WIDTH+1){negative[i]}}};
      rows[i] = WIDTH'(row) << (2 * i);
    end
    rows[12] = WIDTH'(one[12] ? x : X_WIDTH'(0)) << 24;

    // the +1 of each negated row goes into a free slot of the next row
    for (int i = 0; i < 12; i++) begin
      rows[i+1][2*i] = negative[i];
    end

    // Row 0 has nothing above its top bit ~neg, so that bit and the correction
    // above it become one of two constants.
    if (REMOVE_OFFSET) begin
      rows[0][WIDTH-1:X_WIDTH+1] = negative[0] ? HIGH_NEGATIVE : HIGH_POSITIVE;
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

  assign sum = level5[0];
  assign carry = level5[1];

endmodule
