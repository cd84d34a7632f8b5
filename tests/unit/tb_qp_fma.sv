// Testbench of qp_fma against vectors from the FP32 model.
module tb_qp_fma;

  localparam int LATENCY = 4;
  localparam int MAX_VECTORS = 400000;

  logic        clk;
  logic        rst_n;
  logic        in_valid;
  logic [31:0] a;
  logic [31:0] b;
  logic [31:0] c;
  logic        out_valid;
  logic [31:0] result;

  logic [31:0] vector_a [MAX_VECTORS];
  logic [31:0] vector_b [MAX_VECTORS];
  logic [31:0] vector_c [MAX_VECTORS];
  logic [31:0] vector_expected [MAX_VECTORS];

  qp_fma u_dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .a         (a),
    .b         (b),
    .c         (c),
    .out_valid (out_valid),
    .result    (result)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  initial begin
    string path;
    int    file;
    int    count;
    int    issued;
    int    checked;
    int    errors;
    int    cycle;
    int    seed;
    bit    history_valid [LATENCY];
    int    history_index [LATENCY];

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=FILE");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    count = 0;
    while (count < MAX_VECTORS && $fscanf(file, "%h %h %h %h\n", vector_a[count], vector_b[count],
                                         vector_c[count], vector_expected[count]) == 4) begin
      count++;
    end
    $fclose(file);
    if (count == 0) begin
      $fatal(1, "no vectors in %s", path);
    end

    void'($urandom(seed));

    // RESET
    rst_n = 1'b0;
    in_valid = 1'b0;
    a = '0;
    b = '0;
    c = '0;
    for (int i = 0; i < LATENCY; i++) begin
      history_valid[i] = 1'b0;
      history_index[i] = 0;
    end
    repeat (3) @(negedge clk);
    if (out_valid !== 1'b0) begin
      $fatal(1, "out_valid not low in reset");
    end
    rst_n = 1'b1;

    // STREAM WITH RANDOM GAPS
    issued = 0;
    checked = 0;
    errors = 0;
    cycle = 0;
    while (checked < count) begin
      @(negedge clk);
      cycle++;

      // the output now belongs to the input driven LATENCY edges ago
      if (out_valid !== history_valid[LATENCY-1]) begin
        errors++;
        if (errors <= 10) begin
          $display("cycle %0d: out_valid %b, expected %b", cycle, out_valid, history_valid[LATENCY-1]);
        end
      end
      if (history_valid[LATENCY-1]) begin
        int i;
        i = history_index[LATENCY-1];
        if (result !== vector_expected[i]) begin
          errors++;
          if (errors <= 10) begin
            $display("mismatch %0d: fma(%08x, %08x, %08x) = %08x, expected %08x", i, vector_a[i],
                     vector_b[i], vector_c[i], result, vector_expected[i]);
          end
        end
        checked++;
      end

      for (int k = LATENCY - 1; k > 0; k--) begin
        history_valid[k] = history_valid[k-1];
        history_index[k] = history_index[k-1];
      end
      if (issued < count && ($urandom % 8) != 0) begin
        in_valid = 1'b1;
        a = vector_a[issued];
        b = vector_b[issued];
        c = vector_c[issued];
        history_valid[0] = 1'b1;
        history_index[0] = issued;
        issued++;
      end
      else begin
        in_valid = 1'b0;
        a = $urandom;
        b = $urandom;
        c = $urandom;
        history_valid[0] = 1'b0;
      end
    end

    $display("qp_fma: %0d vectors, %0d checked, %0d errors", count, checked, errors);
    if (errors != 0) begin
      $fatal(1, "qp_fma FAILED");
    end
    $display("qp_fma PASSED");
    $finish;
  end

endmodule
