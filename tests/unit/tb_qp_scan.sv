// Testbench of qp_scan against streams from the FP32 model.
module tb_qp_scan;

  localparam int MAX_STREAMS = 20000;
  localparam int MAX_ENTRIES = 400000;

  logic        clk;
  logic        rst_n;
  logic        scan_begin;
  logic        mode;
  logic [31:0] threshold;
  logic        in_valid;
  logic [6:0]  in_index;
  logic [31:0] in_a;
  logic [31:0] in_b;
  logic        finish;
  logic        done;
  logic        found;
  logic [6:0]  index;
  logic        nan;

  int          stream_mode [MAX_STREAMS];
  logic [31:0] stream_threshold [MAX_STREAMS];
  int          stream_count [MAX_STREAMS];
  int          stream_first [MAX_STREAMS];
  int          stream_found [MAX_STREAMS];
  int          stream_index [MAX_STREAMS];
  int          stream_nan [MAX_STREAMS];
  int          entry_index [MAX_ENTRIES];
  logic [31:0] entry_a [MAX_ENTRIES];
  logic [31:0] entry_b [MAX_ENTRIES];

  // expected results, in the order their finish was given
  int          due_cycle [$];
  int          due_stream [$];
  int          cycle;
  int          errors;
  int          checked;

  qp_scan u_dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .\begin    (scan_begin),
    .mode      (mode),
    .threshold (threshold),
    .in_valid  (in_valid),
    .in_index  (in_index),
    .in_a      (in_a),
    .in_b      (in_b),
    .finish    (finish),
    .done      (done),
    .found     (found),
    .index     (index),
    .nan       (nan)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // CHECKER
  // Outputs are sampled just before each rising edge.
  always @(negedge clk) begin
    if (rst_n) begin
      if (due_cycle.size() > 0 && due_cycle[0] == cycle) begin
        int s;
        s = due_stream[0];
        void'(due_cycle.pop_front());
        void'(due_stream.pop_front());
        checked++;
        if (done !== 1'b1) begin
          errors++;
          if (errors <= 10) begin
            $display("stream %0d: no done two cycles after finish", s);
          end
        end
        if (found !== 1'(stream_found[s]) || nan !== 1'(stream_nan[s])
            || (stream_found[s] != 0 && index !== 7'(stream_index[s]))) begin
          errors++;
          if (errors <= 10) begin
            $display("stream %0d (mode %0d, %0d entries): found %b index %0d nan %b, expected %0d %0d %0d", s,
                     stream_mode[s], stream_count[s], found, index, nan, stream_found[s], stream_index[s],
                     stream_nan[s]);
          end
        end
      end
      else if (done !== 1'b0) begin
        errors++;
        if (errors <= 10) begin
          $display("cycle %0d: done without a finish two cycles before", cycle);
        end
      end
    end
  end

  task automatic idle_inputs();
    scan_begin = 1'b0;
    finish = 1'b0;
    in_valid = 1'b0;
    in_index = 7'($urandom);
    in_a = $urandom;
    in_b = $urandom;
  endtask

  task automatic next_cycle();
    @(posedge clk);
    #1;
    cycle++;
    idle_inputs();
  endtask

  initial begin
    string path;
    string tag;
    int    file;
    int    streams;
    int    entries;
    int    seed;
    int    code;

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
    streams = 0;
    entries = 0;
    while (streams < MAX_STREAMS) begin
      code = $fscanf(file, "%s %d %h %d %d %d %d\n", tag, stream_mode[streams], stream_threshold[streams],
                     stream_count[streams], stream_found[streams], stream_index[streams], stream_nan[streams]);
      if (code != 7) begin
        break;
      end
      stream_first[streams] = entries;
      for (int i = 0; i < stream_count[streams]; i++) begin
        if ($fscanf(file, "%d %h %h\n", entry_index[entries], entry_a[entries], entry_b[entries]) != 3) begin
          $fatal(1, "short stream %0d", streams);
        end
        entries++;
      end
      streams++;
    end
    $fclose(file);
    if (streams == 0) begin
      $fatal(1, "no streams in %s", path);
    end

    // RESET
    errors = 0;
    checked = 0;
    cycle = 0;
    rst_n = 1'b0;
    mode = 1'b0;
    threshold = '0;
    idle_inputs();
    repeat (3) @(posedge clk);
    #1;
    if (done !== 1'b0 || found !== 1'b0 || nan !== 1'b0 || index !== 7'd0) begin
      $fatal(1, "outputs not cleared in reset");
    end
    rst_n = 1'b1;
    next_cycle();

    // STREAMS
    // begin may share a cycle with the first entry, finish with the last one,
    // and the next begin may follow finish at once.
    for (int s = 0; s < streams; s++) begin
      int  count;
      bit  finish_with_last;
      count = stream_count[s];
      mode = 1'(stream_mode[s]);
      threshold = stream_threshold[s];
      scan_begin = 1'b1;
      finish_with_last = 1'b0;
      if (count == 0) begin
        if (($urandom % 2) == 0) begin
          next_cycle();
          repeat ($urandom % 3) next_cycle();
        end
      end
      else if (($urandom % 3) != 0) begin
        next_cycle();
      end
      for (int i = 0; i < count; i++) begin
        int e;
        e = stream_first[s] + i;
        in_valid = 1'b1;
        in_index = 7'(entry_index[e]);
        in_a = entry_a[e];
        in_b = entry_b[e];
        finish_with_last = (i == count - 1) && (($urandom % 3) == 0);
        if (finish_with_last) begin
          finish = 1'b1;
          due_cycle.push_back(cycle + 2);
          due_stream.push_back(s);
        end
        next_cycle();
        if (($urandom % 4) == 0) begin
          repeat ($urandom % 3) next_cycle();
        end
      end
      if (!finish_with_last) begin
        if (count > 0) begin
          repeat ($urandom % 3) next_cycle();
        end
        finish = 1'b1;
        due_cycle.push_back(cycle + 2);
        due_stream.push_back(s);
        next_cycle();
      end
      repeat ($urandom % 4) next_cycle();
    end
    repeat (4) next_cycle();

    $display("qp_scan: %0d streams, %0d entries, %0d checked, %0d errors", streams, entries, checked, errors);
    if (errors != 0 || checked != streams) begin
      $fatal(1, "qp_scan FAILED");
    end
    $display("qp_scan PASSED");
    $finish;
  end

endmodule
