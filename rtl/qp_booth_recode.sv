// Radix-4 Booth recoding of a 24-bit magnitude into 13 digits.
module qp_booth_recode (
  input  logic [23:0] y,
  output logic [12:0] one,                // digit magnitude 1
  output logic [12:0] two,                // digit magnitude 2
  output logic [12:0] negative            // digit sign
);

  logic [25:0] extended;

  assign extended = {2'b00, y};

  always_comb begin
    logic previous;
    for (int i = 0; i < 13; i++) begin
      previous = (i == 0) ? 1'b0 : extended[2*i-1];
      one[i] = extended[2*i] ^ previous;
      two[i] = (extended[2*i+1] & ~extended[2*i] & ~previous) | (~extended[2*i+1] & extended[2*i] & previous);
      negative[i] = extended[2*i+1];
    end
  end

endmodule
