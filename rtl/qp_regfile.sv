// Sequencer register file, 32 words, even words written by lane 0 and odd words by lane 1.
module qp_regfile (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write_even,         // lane 0 result into an even word
  input  logic [3:0]  write_even_word,
  input  logic [31:0] write_even_data,
  input  logic        write_odd,          // lane 1 result into an odd word
  input  logic [3:0]  write_odd_word,
  input  logic [31:0] write_odd_data,
  input  logic [4:0]  read_address_0,
  output logic [31:0] read_data_0,
  input  logic [4:0]  read_address_1,
  output logic [31:0] read_data_1
);

  logic [31:0] words [32];
  logic [31:0] word_enable;
  logic [31:0] word_clock;

  // WRITE ENABLES
  always_comb begin
    for (int w = 0; w < 16; w++) begin
      word_enable[2*w] = write_even & (write_even_word == 4'(w));
      word_enable[2*w+1] = write_odd & (write_odd_word == 4'(w));
    end
  end

  // WORDS
  for (genvar w = 0; w < 32; w++) begin : g_word
    logic [31:0] value;

    qp_clock_gate u_gate (
      .clk         (clk),
      .enable      (word_enable[w]),
      .test_enable (scan_en),
      .gated_clk   (word_clock[w])
    );

    always_ff @(posedge word_clock[w]) begin
      value <= (w % 2 == 0) ? write_even_data : write_odd_data;
    end

    assign words[w] = value;
  end

  // READ PORTS
  assign read_data_0 = words[read_address_0];
  assign read_data_1 = words[read_address_1];

endmodule
