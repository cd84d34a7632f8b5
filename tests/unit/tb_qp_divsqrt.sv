// Testbench of qp_divsqrt against vectors from the FP32 model.
module tb_qp_divsqrt;

  localparam int LATENCY = 11;
  localparam int MAX_VECTORS = 200000;

  logic        clk;
  logic        rst_n;
  logic        start;
  logic [1:0]  op;
  logic [31:0] a;
  logic [31:0] b;
  logic        busy;
  logic        done;
  logic [31:0] result;

  logic [1:0]  vector_op [MAX_VECTORS];
  logic [31:0] vector_a [MAX_VECTORS];
  logic [31:0] vector_b [MAX_VECTORS];
  logic [31:0] vector_expected [MAX_VECTORS];

  qp_divsqrt u_dut (
    .clk    (clk),
    .rst_n  (rst_n),
    .start  (start),
    .op     (op),
    .a      (a),
    .b      (b),
    .busy   (busy),
    .done   (done),
    .result (result)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  initial begin
    string path;
    int    file;
    int    count;
    int    errors;
    int    seed;
    int    per_op [3];
    int    gap;
    logic [31:0] previous;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=FILE");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    count = 0;
    while (count < MAX_VECTORS && $fscanf(file, "%d %h %h %h\n", vector_op[count], vector_a[count],
                                         vector_b[count], vector_expected[count]) == 4) begin
      count++;
    end
    $fclose(file);
    if (count == 0) begin
      $fatal(1, "no vectors in %s", path);
    end

    // RESET
    rst_n = 1'b0;
    start = 1'b0;
    op = 2'd0;
    a = '0;
    b = '0;
    errors = 0;
    per_op[0] = 0;
    per_op[1] = 0;
    per_op[2] = 0;
    repeat (3) @(negedge clk);
    if (busy !== 1'b0 || done !== 1'b0) begin
      $fatal(1, "busy or done not low in reset");
    end
    rst_n = 1'b1;
    @(negedge clk);

    // ONE OPERATION AT A TIME
    for (int i = 0; i < count; i++) begin
      start = 1'b1;
      op = vector_op[i];
      a = vector_a[i];
      b = vector_b[i];
      @(negedge clk);
      start = 1'b0;
      for (int k = 1; k < LATENCY; k++) begin
        // a second start while busy must be ignored
        if (k == 4 && ($urandom % 16) == 0) begin
          start = 1'b1;
          op = 2'($urandom % 3);
        end
        a = $urandom;
        b = $urandom;
        if (busy !== 1'b1 || done !== 1'b0) begin
          errors++;
          if (errors <= 10) begin
            $display("vector %0d cycle %0d: busy %b done %b", i, k, busy, done);
          end
        end
        if (i > 0 && result !== previous) begin
          errors++;
          if (errors <= 10) begin
            $display("vector %0d cycle %0d: result changed before done", i, k);
          end
        end
        @(negedge clk);
        start = 1'b0;
      end
      if (done !== 1'b1 || busy !== 1'b0) begin
        errors++;
        if (errors <= 10) begin
          $display("vector %0d: done %b busy %b at cycle %0d", i, done, busy, LATENCY);
        end
      end
      if (result !== vector_expected[i]) begin
        errors++;
        if (errors <= 10) begin
          $display("mismatch %0d: op %0d a %08x b %08x = %08x, expected %08x", i, vector_op[i], vector_a[i],
                   vector_b[i], result, vector_expected[i]);
        end
      end
      per_op[vector_op[i]]++;
      previous = result;

      // the result holds after done until the next start
      gap = $urandom % 3;
      for (int k = 0; k < gap; k++) begin
        @(negedge clk);
        if (done !== 1'b0 || result !== previous) begin
          errors++;
          if (errors <= 10) begin
            $display("vector %0d: done repeated or result not held", i);
          end
        end
      end
    end

    $display("qp_divsqrt: %0d vectors (divide %0d, reciprocal %0d, square root %0d), %0d errors", count,
             per_op[0], per_op[1], per_op[2], errors);
    if (errors != 0) begin
      $fatal(1, "qp_divsqrt FAILED");
    end
    $display("qp_divsqrt PASSED");
    $finish;
  end

endmodule
