module oolong_qp_tb;

  // REGISTER MAP
  localparam logic [11:0] REG_ID              = 12'h000;
  localparam logic [11:0] REG_CONTROL         = 12'h004;
  localparam logic [11:0] REG_STATUS          = 12'h008;
  localparam logic [11:0] REG_INT_STATUS      = 12'h00C;
  localparam logic [11:0] REG_INT_ENABLE      = 12'h010;
  localparam logic [11:0] REG_TOL_VIOLATION   = 12'h014;
  localparam logic [11:0] REG_TOL_DEPENDENCE  = 12'h018;
  localparam logic [11:0] REG_ITERATION_LIMIT = 12'h01C;
  localparam logic [11:0] REG_SOLVE_COUNT     = 12'h020;
  localparam logic [11:0] REG_PERF_CYCLES     = 12'h040;
  localparam logic [11:0] REG_PERF_ITERATIONS = 12'h044;
  localparam logic [11:0] REG_PERF_ADDS       = 12'h048;
  localparam logic [11:0] REG_PERF_DROPS      = 12'h04C;
  localparam logic [11:0] REG_PERF_MAX_ADD    = 12'h050;
  localparam logic [11:0] REG_PERF_MAX_ROTATE = 12'h054;

  localparam logic [31:0] ID_VALUE    = 32'h51A0_0100;
  localparam logic [31:0] TOL_RESET   = 32'h3586_37BD;
  localparam logic [31:0] LIMIT_RESET = 32'd200;

  localparam int SOLVE_DONE    = 0;
  localparam int FRAME_ERROR   = 1;
  localparam int START_REFUSED = 2;
  localparam int RESULT_SENT   = 3;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int CORE_RESET_EDGES = 4;     // clk edges sampling rst_n low
  localparam int AXI_RESET_EDGES  = 3;     // s_axi_aclk edges sampling s_axi_aresetn low
  localparam int LOAD_CHECK_EDGES = 8;     // frame checked within this many clk cycles of its deciding beat

  // placement of a reset pin change against a clk edge
  localparam int BEFORE = 0;
  localparam int ON     = 1;
  localparam int AFTER  = 2;

  // CLOCKS
  longint period_ps;
  longint high_ps;
  longint first_edge_ps;
  real    skew_ns;                         // bench inputs change this long after an edge
  logic   clk;
  logic   s_axi_aclk;
  longint core_edge;                       // number of the latest clk edge; odd numbers are AXI edges
  real    last_edge_time;

  initial begin
    real period_ns;
    period_ns = 8.695;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = longint'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    first_edge_ps = period_ps - high_ps;
    skew_ns = 1.0;
    clk = 1'b0;
    s_axi_aclk = 1'b0;
    core_edge = 0;
    last_edge_time = -1.0;
    #(real'(first_edge_ps) / 1000.0);
    forever begin
      core_edge = core_edge + 1;
      last_edge_time = $realtime;
      s_axi_aclk = core_edge[0];
      clk = 1'b1;
      #(real'(high_ps) / 1000.0);
      clk = 1'b0;
      #(real'(period_ps - high_ps) / 1000.0);
    end
  end

  function automatic longint edge_ps(input longint number);
    return first_edge_ps + (number - 1) * period_ps;
  endfunction

  // the product goes through a real variable: Verilator evaluates $realtime inside a cast as whole units
  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  function automatic string place_name(input int placement);
    if (placement == 0) return "before";
    if (placement == 1) return "on";
    return "after";
  endfunction

  function automatic string reset_name(input int kind);
    if (kind == 0) return "core";
    if (kind == 1) return "AXI";
    return "core and AXI";
  endfunction

  function automatic bit is_axi_edge(input longint number);
    return number[0];
  endfunction

  // first AXI edge at or after a clk edge
  function automatic longint axi_at_or_after(input longint number);
    return number[0] ? number : number + 1;
  endfunction

  // PORTS
  logic        rst_n;
  logic        s_axi_aresetn;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        irq;
  logic        ld_valid;
  logic [63:0] ld_data;
  logic        ld_last;
  logic        ld_ready;
  logic        res_valid;
  logic [63:0] res_data;
  logic        res_last;
  logic        res_ready;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  oolong_qp dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axi_aclk    (s_axi_aclk),
    .s_axi_aresetn (s_axi_aresetn),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .irq           (irq),
    .ld_valid      (ld_valid),
    .ld_data       (ld_data),
    .ld_last       (ld_last),
    .ld_ready      (ld_ready),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .res_last      (res_last),
    .res_ready     (res_ready),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // VERDICT
  string test_name;
  int    errors;
  int    checks;
  int    min_checks;

  function automatic void check(input bit good, input string what);
    checks++;
    if (!good) begin
      errors++;
      if (errors <= 40) $display("BENCH FAIL %s: %s (clk edge %0d, %0t)", test_name, what, core_edge, $realtime);
      if (errors == 40) begin
        $display("BENCH FAIL %s: stopping after 40 mismatches", test_name);
        $finish;
      end
    end
  endfunction

  function automatic void expect_word(input logic [63:0] seen, input logic [63:0] wanted, input string what);
    check(seen === wanted, $sformatf("%s is %h, expected %h", what, seen, wanted));
  endfunction

  // PORT HISTORY
  // Every clk edge records the sampled stream and interrupt ports, every AXI edge the AXI handshake
  // signals, so that checks can look back at exact edges after an event has been identified.
  localparam int HIST_BITS = 20;
  localparam int H_LD_READY  = 0;
  localparam int H_LD_VALID  = 1;
  localparam int H_IRQ       = 2;
  localparam int H_RES_VALID = 3;
  localparam int H_RES_READY = 4;
  localparam int H_RES_LAST  = 5;
  localparam int H_LD_LAST   = 6;
  localparam int H_RST_N     = 7;
  localparam int A_AWREADY = 0;
  localparam int A_WREADY  = 1;
  localparam int A_ARREADY = 2;
  localparam int A_BVALID  = 3;
  localparam int A_RVALID  = 4;
  localparam int A_AWVALID = 5;
  localparam int A_WVALID  = 6;
  localparam int A_ARVALID = 7;
  localparam int A_BREADY  = 8;
  localparam int A_RREADY  = 9;

  logic [7:0]  core_hist [0:(1 << HIST_BITS) - 1];
  logic [15:0] axi_hist [0:(1 << HIST_BITS) - 1];
  longint      hist_first;                 // oldest edge still held

  function automatic int slot(input longint number);
    return int'(number[HIST_BITS-1:0]);
  endfunction

  function automatic logic core_at(input longint number, input int index);
    if (number < hist_first || number > core_edge || number <= core_edge - (1 << HIST_BITS) + 4) return 1'bx;
    return core_hist[slot(number)][index];
  endfunction

  function automatic logic axi_at(input longint number, input int index);
    if (!is_axi_edge(number) || number < hist_first || number > core_edge || number <= core_edge - (1 << HIST_BITS) + 4) return 1'bx;
    return axi_hist[slot(number)][index];
  endfunction

  // the history of edge number is complete once the bench has left that edge's time step
  task automatic wait_past(input longint number);
    while (core_edge < number) @(posedge clk);
    if ($realtime == last_edge_time) #(skew_ns);
  endtask

  // every edge in [first, last] must show the signal at the level
  task automatic expect_core_level(input longint first, input longint last, input int index, input logic level,
                                   input string what);
    int wrong;
    longint at;
    wait_past(last);
    wrong = 0;
    at = -1;
    for (longint e = first; e <= last; e++) begin
      if (core_at(e, index) !== level) begin
        wrong++;
        if (at < 0) at = e;
      end
    end
    check(wrong == 0, $sformatf("%s: %0d of edges %0d..%0d not %b, first at %0d", what, wrong, first, last, level, at));
  endtask

  task automatic expect_axi_level(input longint first, input longint last, input int index, input logic level,
                                  input string what);
    int wrong;
    longint at;
    wait_past(last);
    wrong = 0;
    at = -1;
    for (longint e = axi_at_or_after(first); e <= last; e += 2) begin
      if (axi_at(e, index) !== level) begin
        wrong++;
        if (at < 0) at = e;
      end
    end
    check(wrong == 0, $sformatf("%s: %0d of AXI edges %0d..%0d not %b, first at %0d", what, wrong, first, last, level, at));
  endtask

  // first edge in [first, last] at which the signal is sampled high, or -1
  function automatic longint first_core_high(input longint first, input longint last, input int index);
    for (longint e = first; e <= last; e++) if (core_at(e, index) === 1'b1) return e;
    return -1;
  endfunction

  // STREAM AND INTERRUPT MONITOR
  logic [64:0] res_beats [$];              // {res_last, res_data} in arrival order
  longint      res_beat_edges [$];
  bit          x_checks_core;
  bit          x_checks_axi;
  logic        res_valid_before;
  logic        res_ready_before;
  logic [64:0] res_beat_before;
  int          rst_low_recent;             // clk edges since rst_n was last sampled low
  int          aresetn_low_recent;
  int          irq_rise_phase [2];         // irq rises seen at AXI edges and at middle edges
  logic        irq_before;

  longint trace_from;
  longint trace_to;
  initial begin
    trace_from = 0;
    trace_to = -1;
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
  end

  always @(posedge clk) begin
    if (core_edge >= trace_from && core_edge <= trace_to)
      $display("edge %0d%s rst_n %b aresetn %b | aw %b%b w %b%b b %b%b%0d ar %b%b r %b%b%0d %h | ld %b%b%b res %b%b%b irq %b",
               core_edge, core_edge[0] ? "A" : " ", rst_n, s_axi_aresetn, s_axi_awvalid, s_axi_awready, s_axi_wvalid, s_axi_wready,
               s_axi_bvalid, s_axi_bready, s_axi_bresp, s_axi_arvalid, s_axi_arready, s_axi_rvalid, s_axi_rready, s_axi_rresp,
               s_axi_rdata, ld_valid, ld_ready, ld_last, res_valid, res_ready, res_last, irq);
    core_hist[slot(core_edge)] <= {rst_n, ld_last, res_last, res_ready, res_valid, irq, ld_valid, ld_ready};
    rst_low_recent <= (rst_n !== 1'b1) ? 0 : rst_low_recent + 1;

    // scan_out is a test output, driven by the last flop of each chain once they are stitched, so it is not judged
    if (x_checks_core) begin
      check(!$isunknown({ld_ready, res_valid, irq}), "ld_ready, res_valid and irq are known");
      if (res_valid === 1'b1) check(!$isunknown({res_last, res_data}), "res_data and res_last are known while res_valid");
    end

    // outputs before the first reset acts are not judged
    if (x_checks_core && res_valid === 1'b1 && res_ready === 1'b1) begin
      res_beats.push_back({res_last, res_data});
      res_beat_edges.push_back(core_edge);
    end

    // a beat offered and not taken is held unchanged, unless the core reset has cleared the port
    if (x_checks_core && res_valid_before === 1'b1 && res_ready_before !== 1'b1 && rst_low_recent > 4 && rst_n === 1'b1) begin
      check(res_valid === 1'b1, "res_valid stays high upto the beat is taken");
      check({res_last, res_data} === res_beat_before, "res_data and res_last hold while the beat waits");
    end
    res_valid_before <= res_valid;
    res_ready_before <= res_ready;
    res_beat_before <= {res_last, res_data};

    if (x_checks_core && irq === 1'b1 && irq_before === 1'b0) irq_rise_phase[core_edge[0]]++;
    irq_before <= irq;
  end

  // AXI MONITOR AND SLAVE MODEL
  // The model predicts the slave's handshake outputs cycle by cycle from the register-access table of
  // the interface specification. It is switched off around resets, whose rules are checked by the
  // reset runs themselves.
  localparam int M_IDLE    = 0;
  localparam int M_GRANT_W = 1;
  localparam int M_GRANT_R = 2;
  localparam int M_WAIT_W  = 3;
  localparam int M_WAIT_R  = 4;
  localparam int M_RESP_W  = 5;
  localparam int M_RESP_R  = 6;

  bit          model_on;
  int          model_state;
  logic [11:0] model_address;
  logic        expect_awready;
  logic        expect_wready;
  logic        expect_arready;
  logic        expect_bvalid;
  logic        expect_rvalid;
  logic [1:0]  expect_resp;

  logic        bvalid_before;
  logic        bready_before;
  logic [1:0]  bresp_before;
  logic        rvalid_before;
  logic        rready_before;
  logic [33:0] rbeat_before;


  function automatic bit mapped(input logic [11:0] address);
    int word;
    word = int'(address[11:2]);
    return (word <= 8) || (word >= 16 && word <= 21);
  endfunction

  always @(posedge s_axi_aclk) begin
    axi_hist[slot(core_edge)] <= {6'd0, s_axi_rready, s_axi_bready, s_axi_arvalid, s_axi_wvalid, s_axi_awvalid,
                                  s_axi_rvalid, s_axi_bvalid, s_axi_arready, s_axi_wready, s_axi_awready};
    aresetn_low_recent <= (s_axi_aresetn !== 1'b1) ? 0 : aresetn_low_recent + 1;

    if (x_checks_axi) begin
      check(!$isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}),
            "AXI ready and valid outputs are known");
      if (s_axi_bvalid === 1'b1) check(!$isunknown(s_axi_bresp), "s_axi_bresp is known while s_axi_bvalid");
      if (s_axi_rvalid === 1'b1) check(!$isunknown({s_axi_rresp, s_axi_rdata}), "s_axi_rresp and s_axi_rdata are known while s_axi_rvalid");
      if (s_axi_bvalid === 1'b1) check(s_axi_bresp === OKAY || s_axi_bresp === SLVERR, "s_axi_bresp is OKAY or SLVERR");
      if (s_axi_rvalid === 1'b1) check(s_axi_rresp === OKAY || s_axi_rresp === SLVERR, "s_axi_rresp is OKAY or SLVERR");
      if (s_axi_rvalid === 1'b1 && s_axi_rresp === SLVERR) check(s_axi_rdata === 32'd0, "s_axi_rdata is 0 with SLVERR");
    end

    // the slave takes address and data of a write together
    if (x_checks_axi) begin
      check((s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1) === (s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1),
            "s_axi_awready and s_axi_wready take address and data at the same edge");
      check(s_axi_awready === s_axi_wready, "s_axi_awready and s_axi_wready are high together");
    end

    // a response offered and not taken is held unchanged, unless the AXI reset has cleared the slave
    if (x_checks_axi && aresetn_low_recent > 3 && s_axi_aresetn === 1'b1) begin
      if (bvalid_before === 1'b1 && bready_before !== 1'b1) begin
        check(s_axi_bvalid === 1'b1, "s_axi_bvalid stays high upto the response is taken");
        check(s_axi_bresp === bresp_before, "s_axi_bresp holds while the response waits");
      end
      if (rvalid_before === 1'b1 && rready_before !== 1'b1) begin
        check(s_axi_rvalid === 1'b1, "s_axi_rvalid stays high upto the response is taken");
        check({s_axi_rresp, s_axi_rdata} === rbeat_before, "s_axi_rresp and s_axi_rdata hold while the response waits");
      end
    end
    bvalid_before <= s_axi_bvalid;
    bready_before <= s_axi_bready;
    bresp_before <= s_axi_bresp;
    rvalid_before <= s_axi_rvalid;
    rready_before <= s_axi_rready;
    rbeat_before <= {s_axi_rresp, s_axi_rdata};

    if (model_on) begin
      check(s_axi_awready === expect_awready && s_axi_wready === expect_wready,
            $sformatf("s_axi_awready and s_axi_wready are %b%b, the access table gives %b", s_axi_awready, s_axi_wready, expect_awready));
      check(s_axi_arready === expect_arready,
            $sformatf("s_axi_arready is %b, the access table gives %b", s_axi_arready, expect_arready));
      check(s_axi_bvalid === expect_bvalid,
            $sformatf("s_axi_bvalid is %b, the access table gives %b", s_axi_bvalid, expect_bvalid));
      check(s_axi_rvalid === expect_rvalid,
            $sformatf("s_axi_rvalid is %b, the access table gives %b", s_axi_rvalid, expect_rvalid));
      if (expect_bvalid === 1'b1 && s_axi_bvalid === 1'b1)
        check(s_axi_bresp === expect_resp, $sformatf("s_axi_bresp for 0x%03h is %b, expected %b", model_address, s_axi_bresp, expect_resp));
      if (expect_rvalid === 1'b1 && s_axi_rvalid === 1'b1) begin
        check(s_axi_rresp === expect_resp, $sformatf("s_axi_rresp for 0x%03h is %b, expected %b", model_address, s_axi_rresp, expect_resp));
        if (model_address[11:2] == 10'd0) check(s_axi_rdata === ID_VALUE, "ID reads 0x51A00100");
      end

      case (model_state)
        M_IDLE: begin
          if (s_axi_awvalid === 1'b1 && s_axi_wvalid === 1'b1) begin
            model_state = M_GRANT_W;
            model_address = s_axi_awaddr;
          end else if (s_axi_arvalid === 1'b1) begin
            model_state = M_GRANT_R;
            model_address = s_axi_araddr;
          end
        end
        M_GRANT_W: begin
          check(s_axi_awvalid === 1'b1 && s_axi_wvalid === 1'b1, "bench master held its write valids");
          model_state = M_WAIT_W;
        end
        M_GRANT_R: begin
          check(s_axi_arvalid === 1'b1, "bench master held s_axi_arvalid");
          model_state = M_WAIT_R;
        end
        M_WAIT_W: model_state = M_RESP_W;
        M_WAIT_R: model_state = M_RESP_R;
        M_RESP_W: if (s_axi_bready === 1'b1) model_state = M_IDLE;
        M_RESP_R: if (s_axi_rready === 1'b1) model_state = M_IDLE;
        default: model_state = M_IDLE;
      endcase
      expect_awready = (model_state == M_GRANT_W);
      expect_wready = (model_state == M_GRANT_W);
      expect_arready = (model_state == M_GRANT_R);
      expect_bvalid = (model_state == M_RESP_W);
      expect_rvalid = (model_state == M_RESP_R);
      expect_resp = mapped(model_address) ? OKAY : SLVERR;
    end
  end

  // The model restarts only with the slave idle and no valid offered, a few AXI cycles after any reset.
  task automatic model_resume();
    do begin
      @(posedge s_axi_aclk);
    end while (s_axi_awvalid || s_axi_wvalid || s_axi_arvalid || s_axi_bvalid || s_axi_rvalid ||
               s_axi_awready || s_axi_wready || s_axi_arready || aresetn_low_recent < 8 || rst_low_recent < 12);
    model_state = M_IDLE;
    expect_awready = 1'b0;
    expect_wready = 1'b0;
    expect_arready = 1'b0;
    expect_bvalid = 1'b0;
    expect_rvalid = 1'b0;
    model_on = 1'b1;
    #(skew_ns);
  endtask

  // AXI MASTER
  int axi_delay_max;                       // longest random wait before AW, W or AR is offered
  int axi_ready_max;                       // longest random wait before s_axi_bready or s_axi_rready
  int axi_order;                           // -1 random, 0 together, 1 address first, 2 data first

  // leave an edge's time step, so that inputs never change at an edge
  task automatic settle();
    if ($realtime == last_edge_time) #(skew_ns);
  endtask

  task automatic core_wait(input int edges);
    repeat (edges) @(posedge clk);
    #(skew_ns);
  endtask

  task automatic axi_wait(input int edges);
    repeat (edges) @(posedge s_axi_aclk);
    #(skew_ns);
  endtask

  task automatic axi_write_body(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                                output logic [1:0] resp, output longint taken, output bit complete);
    int     address_wait;
    int     data_wait;
    int     ready_wait;
    int     order;
    longint address_at;
    longint data_at;
    bit     got;
    order = axi_order < 0 ? int'($urandom_range(2, 0)) : axi_order;
    address_wait = axi_delay_max > 0 ? int'($urandom_range(axi_delay_max, 0)) : 0;
    data_wait = address_wait;
    if (order == 1) data_wait = address_wait + 1 + int'($urandom_range(2, 0));
    if (order == 2) address_wait = data_wait + 1 + int'($urandom_range(2, 0));
    ready_wait = axi_ready_max > 0 ? int'($urandom_range(axi_ready_max, 0)) : 0;
    address_at = -1;
    data_at = -1;
    resp = 2'bxx;
    taken = -1;
    complete = 1'b0;
    settle();
    fork
      begin
        if (address_wait > 0) axi_wait(address_wait);
        s_axi_awaddr = address;
        s_axi_awvalid = 1'b1;
        while (address_at < 0) begin
          @(posedge s_axi_aclk);
          if (s_axi_awready === 1'b1) address_at = core_edge;
        end
        #(skew_ns);
        s_axi_awvalid = 1'b0;
        s_axi_awaddr = 12'($urandom);
      end
      begin
        if (data_wait > 0) axi_wait(data_wait);
        s_axi_wdata = data;
        s_axi_wstrb = strobes;
        s_axi_wvalid = 1'b1;
        while (data_at < 0) begin
          @(posedge s_axi_aclk);
          if (s_axi_wready === 1'b1) data_at = core_edge;
        end
        #(skew_ns);
        s_axi_wvalid = 1'b0;
        s_axi_wdata = $urandom;
        s_axi_wstrb = 4'($urandom);
      end
    join
    if (address_at >= 0 && data_at >= 0) begin
      check(address_at == data_at, "write address and data taken at one edge");
      taken = address_at;
      if (ready_wait > 0) axi_wait(ready_wait);
      s_axi_bready = 1'b1;
      got = 1'b0;
      while (!got) begin
        @(posedge s_axi_aclk);
        if (s_axi_bvalid === 1'b1) begin
          got = 1'b1;
          resp = s_axi_bresp;
        end
      end
      #(skew_ns);
      s_axi_bready = 1'b0;
      complete = got;
    end
  endtask

  task automatic axi_read_body(input logic [11:0] address, output logic [31:0] data, output logic [1:0] resp,
                               output longint taken, output bit complete);
    int  address_wait;
    int  ready_wait;
    bit  got;
    address_wait = axi_delay_max > 0 ? int'($urandom_range(axi_delay_max, 0)) : 0;
    ready_wait = axi_ready_max > 0 ? int'($urandom_range(axi_ready_max, 0)) : 0;
    data = 32'hxxxx_xxxx;
    resp = 2'bxx;
    taken = -1;
    complete = 1'b0;
    settle();
    if (address_wait > 0) axi_wait(address_wait);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    while (taken < 0) begin
      @(posedge s_axi_aclk);
      if (s_axi_arready === 1'b1) taken = core_edge;
    end
    #(skew_ns);
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 12'($urandom);
    if (taken >= 0) begin
      if (ready_wait > 0) axi_wait(ready_wait);
      s_axi_rready = 1'b1;
      got = 1'b0;
      while (!got) begin
        @(posedge s_axi_aclk);
        if (s_axi_rvalid === 1'b1) begin
          got = 1'b1;
          resp = s_axi_rresp;
          data = s_axi_rdata;
        end
      end
      #(skew_ns);
      s_axi_rready = 1'b0;
      complete = got;
    end
  endtask


  // The write and read channels are each driven by one process, and callers hand their accesses to it,
  // so that the channel code exists once however many places use it.
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobes;
  logic [1:0]  write_resp;
  longint      write_taken;
  bit          write_complete;
  int          write_requests;
  int          write_served;
  logic [11:0] read_address;
  logic [31:0] read_data;
  logic [1:0]  read_resp;
  longint      read_taken;
  bit          read_complete;
  int          read_requests;
  int          read_served;

  initial begin
    write_requests = 0;
    write_served = 0;
    forever begin
      wait (write_requests != write_served);
      axi_write_body(write_address, write_data, write_strobes, write_resp, write_taken, write_complete);
      write_served++;
    end
  end

  initial begin
    read_requests = 0;
    read_served = 0;
    forever begin
      wait (read_requests != read_served);
      axi_read_body(read_address, read_data, read_resp, read_taken, read_complete);
      read_served++;
    end
  end

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                           output logic [1:0] resp, output longint taken, output bit complete);
    if (!model_on) model_resume();
    wait (write_requests == write_served);
    write_address = address;
    write_data = data;
    write_strobes = strobes;
    write_requests++;
    wait (write_requests == write_served);
    resp = write_resp;
    taken = write_taken;
    complete = write_complete;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] resp,
                          output longint taken, output bit complete);
    if (!model_on) model_resume();
    wait (read_requests == read_served);
    read_address = address;
    read_requests++;
    wait (read_requests == read_served);
    data = read_data;
    resp = read_resp;
    taken = read_taken;
    complete = read_complete;
  endtask

  // REGISTER ACCESS
  // Shadows of the read-write registers, as the bench has written them since the last core reset.
  logic [31:0] shadow_int_enable;
  logic [31:0] shadow_tol_violation;
  logic [31:0] shadow_tol_dependence;
  logic [31:0] shadow_limit;
  longint      last_taken;                 // AXI edge at which the latest register access was taken

  function automatic logic [31:0] merge(input logic [31:0] old, input logic [31:0] data, input logic [3:0] strobes,
                                        input logic [31:0] field);
    logic [31:0] mask;
    mask = {{8{strobes[3]}}, {8{strobes[2]}}, {8{strobes[1]}}, {8{strobes[0]}}} & field;
    return (old & ~mask) | (data & mask);
  endfunction

  function automatic void shadow_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes);
    case (address[11:2])
      10'h004: shadow_int_enable = merge(shadow_int_enable, data, strobes, 32'h0000_000F);
      10'h005: shadow_tol_violation = merge(shadow_tol_violation, data, strobes, 32'hFFFF_FFFF);
      10'h006: shadow_tol_dependence = merge(shadow_tol_dependence, data, strobes, 32'hFFFF_FFFF);
      10'h007: shadow_limit = merge(shadow_limit, data, strobes, 32'h0000_FFFF);
      default: ;
    endcase
  endfunction

  function automatic void shadow_reset();
    shadow_int_enable = 32'd0;
    shadow_tol_violation = TOL_RESET;
    shadow_tol_dependence = TOL_RESET;
    shadow_limit = LIMIT_RESET;
  endfunction

  task automatic reg_write_strobed(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes);
    logic [1:0] resp;
    longint     taken;
    bit         complete;
    axi_write(address, data, strobes, resp, taken, complete);
    check(complete, $sformatf("write to 0x%03h completes", address));
    check(resp === (mapped(address) ? OKAY : SLVERR), $sformatf("write to 0x%03h answered %b", address, resp));
    if (mapped(address)) shadow_write(address, data, strobes);
    last_taken = taken;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    reg_write_strobed(address, data, 4'hF);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] resp;
    longint     taken;
    bit         complete;
    axi_read(address, data, resp, taken, complete);
    check(complete, $sformatf("read of 0x%03h completes", address));
    check(resp === (mapped(address) ? OKAY : SLVERR), $sformatf("read of 0x%03h answered %b", address, resp));
    if (!mapped(address)) check(data === 32'd0, $sformatf("unmapped read of 0x%03h returns 0", address));
    last_taken = taken;
  endtask

  task automatic expect_reg(input logic [11:0] address, input logic [31:0] wanted, input logic [31:0] mask,
                            input string what);
    logic [31:0] data;
    reg_read(address, data);
    check((data & mask) === (wanted & mask), $sformatf("%s: 0x%03h reads %h, expected %h under mask %h", what, address, data, wanted, mask));
  endtask

  // A read that the core performs at clk edge `at` or later: the value is sampled just before that edge.
  task automatic reg_read_from(input longint at, input logic [11:0] address, output logic [31:0] data);
    // the core performs a read three clk edges after the AXI edge at which the idle slave grants it
    while (core_edge < at - 4) @(posedge clk);
    reg_read(address, data);
    check(last_taken + 1 >= at, $sformatf("read of 0x%03h performed at %0d, wanted %0d or later", address, last_taken + 1, at));
  endtask

  task automatic expect_config(input string what);
    expect_reg(REG_INT_ENABLE, shadow_int_enable, 32'hFFFF_FFFF, {what, ": INT_ENABLE"});
    expect_reg(REG_TOL_VIOLATION, shadow_tol_violation, 32'hFFFF_FFFF, {what, ": TOL_VIOLATION"});
    expect_reg(REG_TOL_DEPENDENCE, shadow_tol_dependence, 32'hFFFF_FFFF, {what, ": TOL_DEPENDENCE"});
    expect_reg(REG_ITERATION_LIMIT, shadow_limit, 32'hFFFF_FFFF, {what, ": ITERATION_LIMIT"});
  endtask

  // every register at its reset value
  task automatic expect_reset_values(input string what);
    shadow_reset();
    expect_reg(REG_ID, ID_VALUE, 32'hFFFF_FFFF, {what, ": ID"});
    expect_reg(REG_CONTROL, 32'd0, 32'hFFFF_FFFF, {what, ": CONTROL"});
    expect_reg(REG_STATUS, 32'd0, 32'hFFFF_FFFF, {what, ": STATUS"});
    expect_reg(REG_INT_STATUS, 32'd0, 32'hFFFF_FFFF, {what, ": INT_STATUS"});
    expect_config(what);
    expect_reg(REG_SOLVE_COUNT, 32'd0, 32'hFFFF_FFFF, {what, ": SOLVE_COUNT"});
    expect_reg(REG_PERF_CYCLES, 32'd0, 32'hFFFF_FFFF, {what, ": PERF_CYCLES"});
    expect_reg(REG_PERF_ITERATIONS, 32'd0, 32'hFFFF_FFFF, {what, ": PERF_ITERATIONS"});
    expect_reg(REG_PERF_ADDS, 32'd0, 32'hFFFF_FFFF, {what, ": PERF_ADDS"});
    expect_reg(REG_PERF_DROPS, 32'd0, 32'hFFFF_FFFF, {what, ": PERF_DROPS"});
    expect_reg(REG_PERF_MAX_ADD, 32'd0, 32'hFFFF_FFFF, {what, ": PERF_MAX_ADD_CYCLES"});
    expect_reg(REG_PERF_MAX_ROTATE, 32'd0, 32'hFFFF_FFFF, {what, ": PERF_MAX_ROTATION_CYCLES"});
  endtask

  // STREAM DRIVERS
  logic [64:0] frame [$];                  // {ld_last, ld_data} of the beats to send
  int          ld_gap_max;                 // longest random gap before a load beat
  int          ld_gap_percent;             // share of beats that get a gap
  int          res_ready_mode;             // 0 always ready, 1 random stalls, 2 held low, 3 left to the test
  int          res_ready_percent;          // share of cycles with res_ready high in mode 1
  longint      frame_first_edge;
  longint      frame_last_edge;

  initial begin
    res_ready = 1'b0;
    res_ready_mode = 0;
    res_ready_percent = 60;
    @(posedge clk);
    forever begin
      @(posedge clk);
      #(skew_ns);
      case (res_ready_mode)
        0: res_ready = 1'b1;
        1: res_ready = ($urandom_range(99, 0) < res_ready_percent);
        2: res_ready = 1'b0;
        default: ;
      endcase
    end
  end

  // Edges at which the specification lets ld_ready stay low beyond the buffer's own two cycles.
  longint hold_from [$];
  longint hold_to [$];
  longint solve_hold_from;                 // open hold of the running solve and its result frame, or -1

  function automatic void hold_window(input longint from, input longint upto);
    hold_from.push_back(from);
    hold_to.push_back(upto);
  endfunction

  function automatic void close_solve_hold(input longint upto);
    if (solve_hold_from >= 0) hold_window(solve_hold_from, upto);
    solve_hold_from = -1;
  endfunction

  function automatic bit load_held(input longint number);
    if (solve_hold_from >= 0 && number >= solve_hold_from) return 1'b1;
    foreach (hold_from[i]) if (number >= hold_from[i] && number <= hold_to[i]) return 1'b1;
    return 1'b0;
  endfunction

  task automatic idle_load_inputs();
    ld_valid = 1'b0;
    ld_data = {$urandom, $urandom};
    ld_last = 1'($urandom);
  endtask

  // Offers the beats of frame[first .. first+count-1] and returns once the last of them is taken.
  task automatic send_beats_body(input int first, input int count);
    int     gap;
    int     run;
    longint offered;
    settle();
    for (int i = first; i < first + count; i++) begin
      gap = 0;
      if (ld_gap_max > 0 && int'($urandom_range(99, 0)) < ld_gap_percent) gap = int'($urandom_range(ld_gap_max, 1));
      if (gap > 0) begin
        idle_load_inputs();
        core_wait(gap);
      end
      ld_valid = 1'b1;
      ld_data = frame[i][63:0];
      ld_last = frame[i][64];
      offered = core_edge + 1;
      do @(posedge clk); while (ld_ready !== 1'b1);
      if (i == 0) frame_first_edge = core_edge;
      frame_last_edge = core_edge;
      #(skew_ns);
      idle_load_inputs();
      // a held ld_valid sees ld_ready within two cycles unless a documented hold applies
      run = 0;
      for (longint e = offered; e < frame_last_edge; e++) begin
        run = load_held(e) ? 0 : run + 1;
        check(run <= 2, $sformatf("ld_ready low for %0d cycles at edge %0d with ld_valid held and no hold in force", run, e));
      end
    end
  endtask


  int load_first;
  int load_count;
  int load_requests;
  int load_served;

  initial begin
    load_requests = 0;
    load_served = 0;
    forever begin
      wait (load_requests != load_served);
      send_beats_body(load_first, load_count);
      load_served++;
    end
  end

  // Offers the beats of frame[first .. first+count-1] and returns once the last of them is taken.
  task automatic send_beats(input int first, input int count);
    wait (load_requests == load_served);
    load_first = first;
    load_count = count;
    load_requests++;
    wait (load_requests == load_served);
  endtask

  // Offers one beat and withdraws it as soon as it is taken, in a process of its own.
  longint offered_taken;

  task automatic offer_beat(input logic [63:0] data, input logic last);
    offered_taken = -1;
    settle();
    ld_valid = 1'b1;
    ld_data = data;
    ld_last = last;
    fork
      begin
        do @(posedge clk); while (ld_ready !== 1'b1);
        offered_taken = core_edge;
        #(skew_ns);
        idle_load_inputs();
      end
    join_none
  endtask

  task automatic send_frame();
    send_beats(0, frame.size());
  endtask

  // RECORDS
  logic [63:0] cases [0:65535];
  int          records [$];

  task automatic read_cases(input string path);
    int at;
    for (int i = 0; i < 65536; i++) cases[i] = 64'd0;
    $readmemh(path, cases);
    records.delete();
    at = 0;
    while (at < 65000 && cases[at] != 64'd0) begin
      if (cases[at][63:32] != 32'h51A0_CA5E) begin
        check(1'b0, $sformatf("%s: record at word %0d has no record code", path, at));
        break;
      end
      records.push_back(at);
      at += 8 + int'(cases[at][15:0]) + int'(cases[at + 1][15:0]);
    end
    check(records.size() > 0, $sformatf("%s holds records", path));
    $display("%s: %0d records", path, records.size());
  endtask

  function automatic int load_length(input int at);       return int'(cases[at][15:0]); endfunction
  function automatic int result_length(input int at);     return int'(cases[at + 1][15:0]); endfunction
  function automatic logic [31:0] tol_violation(input int at);  return cases[at + 2][63:32]; endfunction
  function automatic logic [31:0] tol_dependence(input int at); return cases[at + 2][31:0]; endfunction
  function automatic logic [15:0] limit_of(input int at); return cases[at + 3][63:48]; endfunction
  function automatic logic [7:0] status_of(input int at); return cases[at + 3][39:32]; endfunction
  function automatic logic [7:0] q_of(input int at);      return cases[at + 3][23:16]; endfunction
  function automatic logic [15:0] iterations_of(input int at); return cases[at + 3][15:0]; endfunction
  function automatic logic [15:0] adds_of(input int at);  return cases[at + 4][63:48]; endfunction
  function automatic logic [15:0] drops_of(input int at); return cases[at + 4][47:32]; endfunction
  function automatic logic [31:0] flags_of(input int at); return cases[at + 4][31:0]; endfunction
  // a solve takes under 6,000 cycles an iteration at full size, so a hang is caught within a few iterations' time
  function automatic longint solve_limit(input int at);
    return 20000 + 8000 * (longint'(iterations_of(at)) + 1);
  endfunction

  function automatic logic [63:0] load_beat(input int at, input int i);   return cases[at + 8 + i]; endfunction
  function automatic logic [63:0] result_beat(input int at, input int i); return cases[at + 8 + load_length(at) + i]; endfunction

  task automatic frame_of_record(input int at);
    int beats;
    beats = load_length(at);
    frame.delete();
    for (int i = 0; i < beats; i++) frame.push_back({i == beats - 1, load_beat(at, i)});
  endtask

  function automatic int payload_count(input int n, input int m);
    int n2;
    int m2;
    n2 = (n + 1) / 2;
    m2 = (m + 1) / 2;
    return n * n2 + n2 + m2 * n + m2;
  endfunction

  function automatic bit header_valid(input logic [63:0] header);
    int n;
    int m;
    n = int'(header[47:40]);
    m = int'(header[39:32]);
    return header[63:48] == 16'h51A0 && n >= 1 && n <= 32 && m <= 96 && header[31:0] == 32'(payload_count(n, m));
  endfunction

  // a frame is correct when its header is valid and ld_last comes exactly on the counted beat
  function automatic bit frame_correct();
    int count;
    if (frame.size() == 0 || !header_valid(frame[0][63:0])) return 1'b0;
    count = int'(frame[0][31:0]);
    if (frame.size() != count + 1) return 1'b0;
    for (int i = 0; i < frame.size(); i++) if (frame[i][64] != (i == count)) return 1'b0;
    return 1'b1;
  endfunction

  // BLOCK STATE AS THE BENCH EXPECTS IT
  int          solves;                     // accepted starts since the core reset
  bit          loaded;
  logic [5:0]  status_n;
  logic [6:0]  status_m;
  logic [2:0]  last_termination;
  logic [5:0]  last_active;
  longint      max_add_cycles;
  longint      cycles_offset;              // D - X less PERF_CYCLES, fixed by the first solve
  longint      max_rotation_cycles;
  int          full_size_solves;

  function automatic logic [31:0] status_word(input bit busy, input bit pending);
    return {1'b0, status_m, 2'b00, status_n, 2'b00, last_active, 1'b0, last_termination, 1'b0, pending, loaded, busy};
  endfunction

  function automatic void core_state_reset();
    solves = 0;
    loaded = 1'b0;
    status_n = 6'd0;
    status_m = 7'd0;
    last_termination = 3'd0;
    last_active = 6'd0;
    shadow_reset();
  endfunction

  // INTERRUPT HELPERS
  task automatic clear_interrupts(input logic [3:0] bits);
    reg_write(REG_INT_STATUS, {28'd0, bits});
  endtask

  // A frame has been sent: check its outcome at least LOAD_CHECK_EDGES + 1 edges after its last beat.
  task automatic expect_frame_outcome(input string what);
    logic [31:0] data;
    bit          good;
    good = frame_correct();
    if (header_valid(frame[0][63:0])) begin
      status_n = frame[0][45:40];
      status_m = frame[0][38:32];
    end
    loaded = good;
    reg_read_from(frame_last_edge + LOAD_CHECK_EDGES + 1, REG_STATUS, data);
    check(data === status_word(1'b0, 1'b0), $sformatf("%s: STATUS after the frame is %h, expected %h", what, data, status_word(1'b0, 1'b0)));
    reg_read(REG_INT_STATUS, data);
    check(data[FRAME_ERROR] === !good, $sformatf("%s: INT_STATUS.FRAME_ERROR is %b for a %s frame", what, data[FRAME_ERROR], good ? "correct" : "bad"));
    if (data[FRAME_ERROR]) clear_interrupts(4'b0010);
  endtask

  // START WRITES
  // Writes CONTROL.START and returns the clk edge X at which the core performs it.
  task automatic write_start(output longint performed);
    reg_write(REG_CONTROL, 32'd1);
    performed = last_taken + 1;
    hold_window(performed + 1, performed + 1);
  endtask

  // A refused start: START_REFUSED at X+1, ld_ready low for the cycle after X, nothing else.
  task automatic expect_refused_start(input string what, input bit busy, input bit pending);
    longint      performed;
    logic [31:0] data;
    write_start(performed);
    expect_core_level(performed + 1, performed + 1, H_LD_READY, 1'b0, {what, ": ld_ready low in the cycle after a START write"});
    reg_read(REG_INT_STATUS, data);
    check(data[START_REFUSED] === 1'b1, {what, ": START_REFUSED set by a refused start"});
    clear_interrupts(4'b0100);
    expect_reg(REG_SOLVE_COUNT, solves, 32'hFFFF_FFFF, {what, ": SOLVE_COUNT unchanged by a refused start"});
    expect_reg(REG_STATUS, status_word(busy, pending), busy ? 32'hFFFF_FFF7 : 32'hFFFF_FFFF, {what, ": STATUS unchanged by a refused start"});
  endtask

  // SOLVES
  longint solve_start;                      // X of the latest accepted start
  longint solve_done;                       // D of the latest solve
  bit     solve_timed;                      // X and D of the latest solve are known
  longint result_last_edge;

  // Starts a solve of the loaded problem; the interrupt must be enabled for SOLVE_DONE only.
  task automatic start_solve(input string what);
    logic [31:0] data;
    write_start(solve_start);
    solves++;
    solve_hold_from = solve_start + 1;
    expect_core_level(solve_start + 1, solve_start + 1, H_LD_READY, 1'b0, {what, ": ld_ready low after an accepted start"});
  endtask

  // Waits for the interrupt of SOLVE_DONE and returns D, the edge at which the solve ended.
  task automatic wait_solve_done(input string what, input longint limit_edges);
    longint give_up;
    give_up = core_edge + limit_edges;
    do @(posedge clk); while (irq !== 1'b1 && core_edge < give_up);
    check(irq === 1'b1, $sformatf("%s: irq within %0d cycles of the start", what, limit_edges));
    solve_done = core_edge - 2;
    solve_timed = 1'b1;
    #(skew_ns);
    check(first_core_high(solve_start + 1, solve_done, H_RES_VALID) < 0, {what, ": no result beat before the solve ends"});
  endtask

  // Receives a result frame of the given length, the solve number being the one in the header.
  task automatic receive_result(input int at, input string what);
    longint      give_up;
    logic [63:0] wanted;
    logic [64:0] beat;
    int          count;
    count = result_length(at);
    give_up = core_edge + 40 * count + 400000;
    while (res_beats.size() < count && core_edge < give_up) @(posedge clk);
    check(res_beats.size() >= count, $sformatf("%s: %0d result beats of %0d arrived", what, res_beats.size(), count));
    for (int i = 0; i < count && res_beats.size() > 0; i++) begin
      beat = res_beats.pop_front();
      result_last_edge = res_beat_edges.pop_front();
      wanted = result_beat(at, i);
      if (i == 0) wanted[15:0] = 16'(solves);
      check(beat[63:0] === wanted, $sformatf("%s: result beat %0d is %h, expected %h", what, i, beat[63:0], wanted));
      check(beat[64] === (i == count - 1), $sformatf("%s: res_last on beat %0d is %b", what, i, beat[64]));
    end
    close_solve_hold(result_last_edge + 1);
    core_wait(3);
    check(res_beats.size() == 0, $sformatf("%s: no beat after res_last (%0d more)", what, res_beats.size()));
    res_beats.delete();
    res_beat_edges.delete();
  endtask

  // Checks the registers after a solve against the record.
  task automatic expect_solve_registers(input int at, input string what);
    logic [31:0] data;
    logic [31:0] cycles;
    logic [31:0] longest_add;
    reg_read(REG_INT_STATUS, data);
    check(data[SOLVE_DONE] === 1'b1, {what, ": SOLVE_DONE set"});
    last_termination = status_of(at);
    last_active = q_of(at);
    reg_read(REG_STATUS, data);
    check(data[0] === 1'b0, {what, ": BUSY clear after the solve"});
    check(data[1] === 1'b1, {what, ": LOADED stays set after the solve"});
    check(data[6:4] === last_termination, $sformatf("%s: TERMINATION %0d, expected %0d", what, data[6:4], last_termination));
    check(data[13:8] === last_active, $sformatf("%s: ACTIVE_COUNT %0d, expected %0d", what, data[13:8], last_active));
    check(data[21:16] === status_n && data[30:24] === status_m, {what, ": STATUS.N and STATUS.M"});
    expect_reg(REG_SOLVE_COUNT, solves, 32'hFFFF_FFFF, {what, ": SOLVE_COUNT"});
    expect_reg(REG_PERF_ITERATIONS, iterations_of(at), 32'hFFFF_FFFF, {what, ": PERF_ITERATIONS"});
    expect_reg(REG_PERF_ADDS, adds_of(at), 32'hFFFF_FFFF, {what, ": PERF_ADDS"});
    expect_reg(REG_PERF_DROPS, drops_of(at), 32'hFFFF_FFFF, {what, ": PERF_DROPS"});
    // The engine counts from the cycle after its start to done; the ports show X and D, and the host's
    // own stages between them are a fixed offset, the same for every solve.
    reg_read(REG_PERF_CYCLES, cycles);
    if (!solve_timed) begin
    end else if (cycles_offset < 0) begin
      cycles_offset = solve_done - solve_start - longint'(cycles);
      check(cycles_offset >= 0 && cycles_offset <= 4,
            $sformatf("%s: PERF_CYCLES %0d against %0d cycles at the ports from the START write to the end", what, cycles, solve_done - solve_start));
    end else
      check(longint'(cycles) + cycles_offset == solve_done - solve_start,
            $sformatf("%s: PERF_CYCLES %0d, the ports show %0d cycles from the START write to the end, offset %0d in earlier solves",
                      what, cycles, solve_done - solve_start, cycles_offset));
    reg_read(REG_PERF_MAX_ADD, data);
    longest_add = data;
    check(data[31:16] === 16'd0, {what, ": PERF_MAX_ADD_CYCLES upper bits 0"});
    check((adds_of(at) == 0) == (data == 0), $sformatf("%s: PERF_MAX_ADD_CYCLES %0d with %0d adds", what, data, adds_of(at)));
    check(data <= cycles, {what, ": longest add iteration within the solve"});
    if (flags_of(at)[1]) begin
      full_size_solves++;
      if (longint'(data) > max_add_cycles) max_add_cycles = longint'(data);
    end
    reg_read(REG_PERF_MAX_ROTATE, data);
    check(data[31:8] === 24'd0, {what, ": PERF_MAX_ROTATION_CYCLES upper bits 0"});
    check(data <= 32'd40, $sformatf("%s: longest rotation interval %0d cycles, over the 40 allowed", what, data));
    $display("%s: %0d iterations in %0d cycles, longest add %0d, longest rotation %0d", what, iterations_of(at), cycles, longest_add,
             data);
    if (flags_of(at)[1] && longint'(data) > max_rotation_cycles) max_rotation_cycles = longint'(data);
  endtask

  // One record: load it, and if it is a good problem program it, solve it and check everything.
  task automatic run_record(input int at, input string what);
    logic [31:0] data;
    frame_of_record(at);
    send_frame();
    expect_frame_outcome(what);
    check(frame_correct() == !flags_of(at)[0], {what, ": the bench and the file agree on the frame"});
    if (flags_of(at)[0]) begin
      expect_refused_start({what, ": start after a bad frame"}, 1'b0, 1'b0);
      return;
    end
    reg_write(REG_TOL_VIOLATION, tol_violation(at));
    reg_write(REG_TOL_DEPENDENCE, tol_dependence(at));
    reg_write(REG_ITERATION_LIMIT, {16'd0, limit_of(at)});
    start_solve(what);
    wait_solve_done(what, solve_limit(at));
    expect_solve_registers(at, what);
    receive_result(at, what);
    // ld_ready low from X through one cycle after the last result beat
    expect_core_level(solve_start + 1, result_last_edge + 1, H_LD_READY, 1'b0, {what, ": ld_ready low during the solve and the result frame"});
    reg_read_from(result_last_edge + 2, REG_STATUS, data);
    check(data === status_word(1'b0, 1'b0), $sformatf("%s: STATUS after the result frame is %h, expected %h", what, data, status_word(1'b0, 1'b0)));
    reg_read(REG_INT_STATUS, data);
    check(data === 32'h9, $sformatf("%s: INT_STATUS after the result frame is %h, expected SOLVE_DONE and RESULT_SENT", what, data));
    clear_interrupts(4'b1001);
    wait_past(last_taken + 3);
    check(irq === 1'b0, {what, ": irq low after the interrupt bits are cleared"});
  endtask

  // RESETS
  // Pin changes are placed just before, on or just after a clk edge. A change on an edge may or may not be
  // sampled there, so the first and last sampling edges are known only as a range.
  longint core_first_low [2];               // E1, earliest and latest possible
  longint core_first_high [2];              // R1
  longint axi_first_low [2];                // F1 (clk edge numbers of AXI edges)
  longint axi_first_high [2];               // G1

  task automatic wait_until_ps(input longint target);
    longint now;
    now = now_ps();
    if (target > now) #(real'(target - now) / 1000.0);
  endtask

  // time of a pin change placed against clk edge `number`
  function automatic longint placed_ps(input longint number, input int placement);
    case (placement)
      BEFORE: return edge_ps(number) - 100;
      ON: return edge_ps(number);
      default: return edge_ps(number) + 100;
    endcase
  endfunction

  // first clk edge that samples a change placed against edge `number`: [earliest, latest]
  function automatic longint sampled_first(input longint number, input int placement, input bit latest);
    case (placement)
      BEFORE: return number;
      ON: return latest ? number + 1 : number;
      default: return number + 1;
    endcase
  endfunction

  // first AXI edge that samples it
  function automatic longint axi_sampled_first(input longint number, input int placement, input bit latest);
    return axi_at_or_after(sampled_first(number, placement, latest));
  endfunction

  task automatic drive_core_reset(input logic level, input longint number, input int placement);
    check(placed_ps(number, placement) > now_ps(), $sformatf("bench placed the core reset pin change for edge %0d in time", number));
    wait_until_ps(placed_ps(number, placement));
    if (level == 1'b0) model_on = 1'b0;
    if (trace_to >= 0) $display("rst_n to %b at %0d ps for edge %0d at %0d ps, latest edge %0d", level, now_ps(), number, edge_ps(number), core_edge);
    rst_n = level;
    if (level == 1'b0) begin
      core_first_low[0] = sampled_first(number, placement, 1'b0);
      core_first_low[1] = sampled_first(number, placement, 1'b1);
    end else begin
      core_first_high[0] = sampled_first(number, placement, 1'b0);
      core_first_high[1] = sampled_first(number, placement, 1'b1);
    end
  endtask

  task automatic drive_axi_reset(input logic level, input longint number, input int placement);
    check(placed_ps(number, placement) > now_ps(), $sformatf("bench placed the AXI reset pin change for edge %0d in time", number));
    wait_until_ps(placed_ps(number, placement));
    if (level == 1'b0) model_on = 1'b0;
    s_axi_aresetn = level;
    if (level == 1'b0) begin
      axi_first_low[0] = axi_sampled_first(number, placement, 1'b0);
      axi_first_low[1] = axi_sampled_first(number, placement, 1'b1);
    end else begin
      axi_first_high[0] = axi_sampled_first(number, placement, 1'b0);
      axi_first_high[1] = axi_sampled_first(number, placement, 1'b1);
    end
  endtask

  // A core reset pulse of the minimum length (or longer) whatever edge samples each change.
  // Returns once the pin is high again.
  task automatic core_reset_pulse(input longint number, input int placement, input int length, input int release_placement);
    longint release_edge;
    drive_core_reset(1'b0, number, placement);
    // the release must leave `length` low samples even if the assertion was sampled late and the release early
    release_edge = core_first_low[1] + length;
    if (release_placement == AFTER) release_edge = release_edge - 1;
    drive_core_reset(1'b1, release_edge, release_placement);
    check(core_first_high[0] - core_first_low[1] >= length, "bench placed a core reset of the minimum length");
    // a solve stops at the reset; ld_ready may be low from E1 through R3
    close_solve_hold(core_first_high[1] + 2);
    hold_window(core_first_low[0], core_first_high[1] + 2);
  endtask

  task automatic axi_reset_pulse(input longint number, input int placement, input int length, input int release_placement);
    longint release_edge;
    drive_axi_reset(1'b0, number, placement);
    release_edge = axi_first_low[1] + 2 * length;
    if (release_placement == AFTER) release_edge = release_edge - 1;
    if (release_placement == ON && !is_axi_edge(release_edge)) release_edge = release_edge + 1;
    drive_axi_reset(1'b1, release_edge, release_placement);
    check((axi_first_high[0] - axi_first_low[1]) / 2 >= length, "bench placed an AXI reset of the minimum length");
  endtask

  // The ports that a core reset clears: low from E3 through R3 for ld_ready, from E3 for the others.
  task automatic expect_core_reset_outputs(input string what);
    longint from;
    longint upto;
    from = core_first_low[1] + 3;
    upto = core_first_high[0] + 2;
    expect_core_level(from, upto, H_LD_READY, 1'b0, {what, ": ld_ready low in core reset"});
    expect_core_level(from, upto, H_RES_VALID, 1'b0, {what, ": res_valid low in core reset"});
    expect_core_level(from, upto, H_IRQ, 1'b0, {what, ": irq low in core reset"});
    // the slave grants nothing in a cycle that begins at an AXI edge from E3 through R2
    expect_axi_level(core_first_low[1] + 2 + 2, core_first_high[0] + 1 + 2, A_AWREADY, 1'b0, {what, ": s_axi_awready low while the core is in reset"});
    expect_axi_level(core_first_low[1] + 2 + 2, core_first_high[0] + 1 + 2, A_ARREADY, 1'b0, {what, ": s_axi_arready low while the core is in reset"});
  endtask

  task automatic expect_axi_reset_outputs(input string what);
    longint from;
    longint upto;
    from = axi_first_low[1] + 4 + 2;
    upto = axi_first_high[0] + 2 + 2;
    expect_axi_level(from, upto, A_AWREADY, 1'b0, {what, ": s_axi_awready low in AXI reset"});
    expect_axi_level(from, upto, A_WREADY, 1'b0, {what, ": s_axi_wready low in AXI reset"});
    expect_axi_level(from, upto, A_ARREADY, 1'b0, {what, ": s_axi_arready low in AXI reset"});
    expect_axi_level(from, upto, A_BVALID, 1'b0, {what, ": s_axi_bvalid low in AXI reset"});
    expect_axi_level(from, upto, A_RVALID, 1'b0, {what, ": s_axi_rvalid low in AXI reset"});
  endtask

  // Both resets from time zero, then the first accesses exactly when the specification allows them.
  // Both pins start high for a few edges and then fall, so that a reset that acts on its edge (an
  // asynchronous clear from the synchronizer output) sees one whatever the flops start from.
  task automatic power_on_reset();
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    drive_core_reset(1'b0, 3, AFTER);
    s_axi_aresetn = 1'b0;
    axi_first_low[0] = 5;
    axi_first_low[1] = 5;
    wait_past(14);
    x_checks_core = 1'b1;
    x_checks_axi = 1'b1;
    drive_core_reset(1'b1, 18, AFTER);
    drive_axi_reset(1'b1, 19, AFTER);
    core_state_reset();
    expect_core_reset_outputs("power-on reset");
    expect_axi_reset_outputs("power-on reset");
    check(res_beats.size() == 0, "no result beat after the power-on reset");
  endtask

  // BENCH TESTS
  // CASE FILE RUNS
  task automatic run_file(input string path, input string what);
    read_cases(path);
    reg_write(REG_INT_ENABLE, 32'h1);
    foreach (records[i]) run_record(records[i], $sformatf("%s record %0d", what, i));
  endtask

  task automatic test_workload();
    ld_gap_max = 3;
    ld_gap_percent = 20;
    res_ready_mode = 1;
    res_ready_percent = 70;
    axi_delay_max = 2;
    axi_ready_max = 2;
    axi_order = -1;
    expect_reset_values("after the power-on reset");
    run_file("tests/cases/workload.hex", "workload");
    check(full_size_solves > 0, "the workload holds full-size problems");
    $display("FIGURE add_iteration_cycles %0d", max_add_cycles);
    $display("FIGURE rotation_cycles %0d", max_rotation_cycles);
  endtask

  task automatic test_cases();
    string file;
    if (!$value$plusargs("file=%s", file)) file = "review";
    ld_gap_max = 2;
    ld_gap_percent = 10;
    res_ready_mode = 1;
    res_ready_percent = 80;
    axi_delay_max = 1;
    axi_ready_max = 1;
    axi_order = -1;
    run_file({"tests/cases/", file, ".hex"}, file);
  endtask

  // first good record of the loaded case file with the fewest load beats
  function automatic int smallest_record();
    int best;
    best = -1;
    foreach (records[i])
      if (!flags_of(records[i])[0] && (best < 0 || load_length(records[i]) < load_length(best))) best = records[i];
    return best;
  endfunction

  // the good record of at most `beats` load beats that takes the most iterations
  function automatic int longest_record(input int beats);
    int best;
    best = -1;
    foreach (records[i])
      if (!flags_of(records[i])[0] && load_length(records[i]) <= beats && (best < 0 || iterations_of(records[i]) > iterations_of(best)))
        best = records[i];
    return best;
  endfunction

  // Loads a good record and checks that it is loaded.
  task automatic load_record(input int at, input string what);
    frame_of_record(at);
    send_frame();
    expect_frame_outcome(what);
  endtask

  // Solves the loaded record with its own configuration and checks result and registers.
  task automatic solve_loaded(input int at, input string what);
    logic [31:0] data;
    reg_write(REG_TOL_VIOLATION, tol_violation(at));
    reg_write(REG_TOL_DEPENDENCE, tol_dependence(at));
    reg_write(REG_ITERATION_LIMIT, {16'd0, limit_of(at)});
    start_solve(what);
    wait_solve_done(what, solve_limit(at));
    expect_solve_registers(at, what);
    receive_result(at, what);
    expect_core_level(solve_start + 1, result_last_edge + 1, H_LD_READY, 1'b0, {what, ": ld_ready low during the solve and the result frame"});
    clear_interrupts(4'b1001);
  endtask

  // BAD FRAMES AND REFUSED STARTS
  // Sends the frame and checks FRAME_ERROR within LOAD_CHECK_EDGES of the beat that shows the fault.
  task automatic bad_frame(input int fault_beat, input string what);
    longint fault_edge;
    longint rise;
    longint beat_edges [$];
    settle();
    for (int i = 0; i < frame.size(); i++) begin
      send_beats(i, 1);
      beat_edges.push_back(frame_last_edge);
    end
    fault_edge = beat_edges[fault_beat];
    // irq is enabled for FRAME_ERROR alone, so it rises two edges after the bit is set
    wait_past(fault_edge + LOAD_CHECK_EDGES + 2);
    rise = first_core_high(fault_edge + 1, fault_edge + LOAD_CHECK_EDGES + 2, H_IRQ);
    check(rise >= fault_edge + 2, $sformatf("%s: FRAME_ERROR within %0d cycles of the faulty beat at %0d (irq at %0d)", what, LOAD_CHECK_EDGES, fault_edge, rise));
    check(!frame_correct(), {what, ": the bench built a bad frame"});
    loaded = 1'b0;
    if (header_valid(frame[0][63:0])) begin
      status_n = frame[0][45:40];
      status_m = frame[0][38:32];
    end
    expect_reg(REG_STATUS, status_word(1'b0, 1'b0), 32'hFFFF_FFFF, {what, ": STATUS after a bad frame"});
    expect_reg(REG_INT_STATUS, 32'h2, 32'hFFFF_FFFF, {what, ": INT_STATUS after a bad frame"});
    clear_interrupts(4'b0010);
    wait_past(last_taken + 3);
    check(irq === 1'b0, {what, ": irq falls once FRAME_ERROR is cleared"});
  endtask

  task automatic test_frames();
    int          good;
    int          count;
    int          longest;
    logic [63:0] header;
    logic [31:0] data;
    ld_gap_max = 2;
    ld_gap_percent = 30;
    axi_delay_max = 1;
    axi_ready_max = 1;
    axi_order = -1;
    read_cases("tests/cases/frames.hex");
    good = smallest_record();
    reg_write(REG_INT_ENABLE, 32'h1);

    // no problem loaded after reset
    expect_refused_start("no problem loaded", 1'b0, 1'b0);

    // the file's bad and good frames in order
    foreach (records[i]) run_record(records[i], $sformatf("frames record %0d", i));

    // frames the bench derives from a good one
    reg_write(REG_INT_ENABLE, 32'h2);
    frame_of_record(good);
    header = frame[0][63:0];
    count = int'(header[31:0]);

    frame.delete();
    frame.push_back({1'b1, header});
    bad_frame(0, "header beat with ld_last");

    frame_of_record(good);
    frame[count][64] = 1'b0;
    frame.push_back({1'b1, 64'h0123_4567_89AB_CDEF});
    bad_frame(count, "no ld_last on the counted beat");

    frame_of_record(good);
    frame[0][47:40] = 8'd33;
    bad_frame(0, "n = 33");

    frame_of_record(good);
    frame[0][47:40] = 8'd0;
    frame[0][31:0] = 32'(payload_count(0, int'(header[39:32])));
    bad_frame(0, "n = 0 with its own count");

    frame_of_record(good);
    frame[0][39:32] = 8'd98;
    bad_frame(0, "m = 98");

    frame_of_record(good);
    frame[0][31:0] = frame[0][31:0] - 1;
    frame[count - 1][64] = 1'b1;
    void'(frame.pop_back());
    bad_frame(0, "count one short, ld_last on it");

    frame_of_record(good);
    frame[3][64] = 1'b1;
    bad_frame(3, "early ld_last on beat 3");
    frame.delete();
    for (int i = 4; i < count + 1; i++) begin
      logic [63:0] word;
      word = load_beat(good, i);
      frame.push_back({i == count, word});
    end
    // the rest of a cut frame is a bad frame of its own, unless its first beat is a valid header
    if (!header_valid(frame[0][63:0])) bad_frame(0, "payload beats after an early ld_last");

    frame_of_record(good);
    frame[0][63:48] = 16'h51A1;
    bad_frame(0, "result code in a load header");

    // a good frame still loads after all that
    reg_write(REG_INT_ENABLE, 32'h1);
    load_record(good, "good frame after the bad ones");
    solve_loaded(good, "good frame after the bad ones");

    // a start while a solve runs: refused, the solve goes on
    longest = longest_record(40);
    load_record(longest, "solve to be interrupted by a start");
    reg_write(REG_TOL_VIOLATION, tol_violation(longest));
    reg_write(REG_TOL_DEPENDENCE, tol_dependence(longest));
    reg_write(REG_ITERATION_LIMIT, {16'd0, limit_of(longest)});
    start_solve("start during a solve");
    expect_refused_start("start during a solve", 1'b1, 1'b0);
    wait_solve_done("start during a solve", solve_limit(longest));
    expect_solve_registers(longest, "start during a solve");
    receive_result(longest, "start during a solve");
    clear_interrupts(4'b1001);

    // a start while the result frame is pending: refused, the frame goes out unchanged
    res_ready_mode = 2;
    start_solve("start while the result is pending");
    wait_solve_done("start while the result is pending", solve_limit(longest));
    core_wait(20);
    expect_reg(REG_STATUS, status_word(1'b0, 1'b1), 32'hFFFF_FFFF, "result pending");
    expect_refused_start("start while the result is pending", 1'b0, 1'b1);
    res_ready_mode = 1;
    receive_result(longest, "start while the result is pending");
    expect_core_level(solve_start + 1, result_last_edge + 1, H_LD_READY, 1'b0, "ld_ready low while the result is pending");
    clear_interrupts(4'b1111);
  endtask

  // RELOAD RULE
  task automatic test_reload();
    int          first;
    int          second;
    int          half;
    longint      performed;
    longint      header_edge;
    logic [31:0] data;
    ld_gap_max = 0;
    axi_delay_max = 0;
    axi_ready_max = 0;
    axi_order = 0;
    read_cases("tests/cases/review.hex");
    first = smallest_record();
    second = -1;
    foreach (records[i]) if (!flags_of(records[i])[0] && records[i] != first && load_length(records[i]) < 200) second = records[i];
    check(second >= 0, "review.hex holds two small problems");
    reg_write(REG_INT_ENABLE, 32'h1);

    // a start while a second frame is half loaded is refused, the frame then completes
    load_record(first, "first frame");
    frame_of_record(second);
    half = frame.size() / 2;
    send_beats(0, half);
    loaded = 1'b0;
    if (header_valid(frame[0][63:0])) begin
      status_n = frame[0][45:40];
      status_m = frame[0][38:32];
    end
    expect_refused_start("start with a frame half loaded", 1'b0, 1'b0);
    send_beats(half, frame.size() - half);
    expect_frame_outcome("second frame after the refused start");
    solve_loaded(second, "second frame");

    // a start performed at the edge of a header beat is refused, and the frame loads normally
    frame_of_record(first);
    @(posedge s_axi_aclk);
    #(skew_ns);
    // with the slave idle, valids offered now are granted at the next AXI edge A0, taken at A0+2,
    // and performed at A0+3; the header is offered so that it is taken at that edge
    header_edge = core_edge + 2 + 3;
    fork
      begin
        write_start(performed);
      end
      begin
        while (core_edge < header_edge - 1) @(posedge clk);
        #(skew_ns);
        send_beats(0, 1);
      end
    join
    check(performed == header_edge, $sformatf("START performed at %0d, the bench aimed at %0d", performed, header_edge));
    check(frame_first_edge == performed, $sformatf("header taken at %0d with the START at %0d", frame_first_edge, performed));
    reg_read(REG_INT_STATUS, data);
    check(data[START_REFUSED] === 1'b1, "a start at the edge of a header beat is refused");
    clear_interrupts(4'b0100);
    expect_reg(REG_SOLVE_COUNT, solves, 32'hFFFF_FFFF, "SOLVE_COUNT after the start at a header edge");
    send_beats(1, frame.size() - 1);
    expect_frame_outcome("frame whose header met a start");
    solve_loaded(first, "frame whose header met a start");

    // a start one edge before the header is accepted, and the frame waits for the result
    frame_of_record(second);
    @(posedge s_axi_aclk);
    #(skew_ns);
    header_edge = core_edge + 2 + 3 + 1;
    reg_write(REG_TOL_VIOLATION, tol_violation(first));
    reg_write(REG_TOL_DEPENDENCE, tol_dependence(first));
    reg_write(REG_ITERATION_LIMIT, {16'd0, limit_of(first)});
    @(posedge s_axi_aclk);
    #(skew_ns);
    header_edge = core_edge + 2 + 3 + 1;
    fork
      begin
        start_solve("start one edge before a header");
      end
      begin
        while (core_edge < header_edge - 1) @(posedge clk);
        #(skew_ns);
        send_frame();
      end
      begin
        wait_solve_done("start one edge before a header", solve_limit(first));
        receive_result(first, "start one edge before a header");
      end
    join
    check(solve_start == header_edge - 1, $sformatf("START performed at %0d, the bench aimed at %0d", solve_start, header_edge - 1));
    check(frame_first_edge >= result_last_edge + 2,
          $sformatf("header waited for the result frame: taken at %0d, last result beat at %0d", frame_first_edge, result_last_edge));
    expect_core_level(solve_start + 1, result_last_edge + 1, H_LD_READY, 1'b0, "ld_ready low while the header waits");
    last_termination = status_of(first);
    last_active = q_of(first);
    expect_frame_outcome("frame that waited for a result");
    clear_interrupts(4'b1111);
    solve_loaded(second, "frame that waited for a result");

    // a frame's last beat and the next frame's first beat back to back: the first frame is not loaded
    frame_of_record(first);
    send_frame();
    frame_of_record(second);
    send_beats(0, 3);
    loaded = 1'b0;
    status_n = frame[0][45:40];
    status_m = frame[0][38:32];
    expect_reg(REG_STATUS, status_word(1'b0, 1'b0), 32'hFFFF_FFFF, "STATUS with the next frame begun");
    expect_reg(REG_INT_STATUS, 32'h0, 32'hFFFF_FFFF, "the first frame was correct");
    expect_refused_start("start with the next frame begun", 1'b0, 1'b0);
    send_beats(3, frame.size() - 3);
    expect_frame_outcome("second of two frames back to back");
    solve_loaded(second, "second of two frames back to back");

    // a second solve of the same problem needs no new frame
    solve_loaded(second, "same problem solved again");
  endtask

  // BACK-PRESSURE
  task automatic test_backpressure();
    int          at;
    longint      stall_from;
    longint      performed;
    longint      first_after;
    logic [31:0] data;
    read_cases("tests/cases/review.hex");
    at = smallest_record();
    reg_write(REG_INT_ENABLE, 32'h1);

    // random gaps and stalls
    ld_gap_max = 6;
    ld_gap_percent = 50;
    res_ready_mode = 1;
    res_ready_percent = 30;
    axi_delay_max = 3;
    axi_ready_max = 4;
    axi_order = -1;
    for (int i = 0; i < 3; i++) begin
      load_record(at, "stalled streams");
      solve_loaded(at, "stalled streams");
    end

    // res_ready held low for over 1 ms, with a START and a waiting load frame during it
    res_ready_mode = 2;
    start_solve("long result stall");
    wait_solve_done("long result stall", solve_limit(at));
    stall_from = core_edge;
    frame_of_record(at);
    fork
      begin
        send_frame();
      end
      begin
        core_wait(50000);
        expect_refused_start("start during a long result stall", 1'b0, 1'b1);
        // res_valid waits with res_ready low from stall_from + 2 for 1 ms and 100 cycles
        while (core_edge < stall_from + 1 + 1_000_000_000 / period_ps + 100) @(posedge clk);
        #(skew_ns);
        check(res_beats.size() == 0, "no result beat while res_ready is low");
        expect_core_level(stall_from, core_edge - 1, H_LD_READY, 1'b0, "ld_ready low throughout the pending result frame");
        expect_core_level(stall_from + 2, core_edge - 1, H_RES_VALID, 1'b1, "res_valid held through the stall");
        check((core_edge - stall_from - 2) * period_ps > 1_000_000_000,
              $sformatf("res_valid waited %0d cycles with res_ready low, over 1 ms", core_edge - stall_from - 2));
        res_ready_mode = 1;
        receive_result(at, "long result stall");
      end
    join
    check(frame_first_edge >= result_last_edge + 2,
          $sformatf("first load beat at %0d, two cycles after the last result beat at %0d at the earliest", frame_first_edge, result_last_edge));
    // a source holding ld_valid sees ld_ready within two cycles once the result has gone
    check(frame_first_edge <= result_last_edge + 4, $sformatf("the waiting frame starts within two cycles (%0d after %0d)", frame_first_edge, result_last_edge));
    clear_interrupts(4'b1001);
    expect_frame_outcome("frame that waited out the stall");
    solve_loaded(at, "after the long stall");
  endtask

  // Takes every beat of the result frame but the last, and leaves the last one offered.
  task automatic hold_last_beat();
    res_ready_mode = 3;
    settle();
    forever begin
      if (res_valid === 1'b1 && res_last === 1'b1) break;
      res_ready = (res_valid === 1'b1 && res_last !== 1'b1);
      @(posedge clk);
      #(skew_ns);
    end
    res_ready = 1'b0;
  endtask

  // AXI4-LITE
  task automatic test_axi();
    int          at;
    logic [31:0] data;
    logic [31:0] value;
    logic [1:0]  resp;
    longint      taken;
    longint      performed;
    longint      aim;
    bit          complete;
    logic [11:0] unmapped [8];
    int          same_edge_reads;
    same_edge_reads = 0;
    unmapped = '{12'h024, 12'h028, 12'h03C, 12'h058, 12'h07C, 12'h100, 12'h800, 12'hFFC};
    read_cases("tests/cases/review.hex");
    at = smallest_record();
    axi_delay_max = 0;
    axi_ready_max = 0;
    axi_order = 0;

    // first access right after the power-on reset, then every register's reset value
    expect_reset_values("after the power-on reset");

    // unmapped addresses
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF);
      reg_read(unmapped[i], data);
    end
    expect_reset_values("after writes to unmapped addresses");

    // read-only registers and CONTROL without START
    reg_write(REG_ID, 32'hFFFF_FFFF);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_write(REG_SOLVE_COUNT, 32'hFFFF_FFFF);
    for (int address = REG_PERF_CYCLES; address <= REG_PERF_MAX_ROTATE; address += 4) reg_write(12'(address), 32'hFFFF_FFFF);
    reg_write(REG_CONTROL, 32'hFFFF_FFFE);
    reg_write_strobed(REG_CONTROL, 32'hFFFF_FFFF, 4'b1110);
    expect_reset_values("after writes to read-only registers and CONTROL without START");

    // strobes and ignored address bits
    for (int strobes = 0; strobes < 16; strobes++) begin
      value = $urandom;
      reg_write_strobed(REG_TOL_VIOLATION, value, 4'(strobes));
      reg_write_strobed(REG_TOL_DEPENDENCE | 12'(strobes % 4), ~value, 4'(strobes));
      reg_write_strobed(REG_ITERATION_LIMIT, value, 4'(strobes));
      reg_write_strobed(REG_INT_ENABLE, value, 4'(strobes));
      expect_config($sformatf("strobes %b", strobes[3:0]));
    end
    reg_read(REG_TOL_VIOLATION | 12'h3, data);
    check(data === shadow_tol_violation, "address bits 1:0 are ignored on reads");
    reg_write(REG_INT_ENABLE, 32'h0);

    // channel orders, delays and back-pressure, checked cycle by cycle by the slave model
    axi_delay_max = 4;
    axi_ready_max = 5;
    axi_order = -1;
    for (int i = 0; i < 60; i++) begin
      logic [11:0] address;
      case ($urandom_range(3, 0))
        0: address = REG_TOL_VIOLATION;
        1: address = REG_TOL_DEPENDENCE;
        2: address = REG_ITERATION_LIMIT;
        default: address = unmapped[$urandom_range(7, 0)];
      endcase
      value = $urandom;
      if ($urandom_range(1, 0)) reg_write(address, value);
      else begin
        reg_read(address, data);
        if (address == REG_TOL_VIOLATION) check(data === shadow_tol_violation, "TOL_VIOLATION read back");
        if (address == REG_ITERATION_LIMIT) check(data === shadow_limit, "ITERATION_LIMIT read back");
      end
    end

    // write and read offered together, a write address alone beside a read, and a read a cycle ahead
    for (int i = 0; i < 32; i++) begin
      logic [31:0] read_data;
      logic [1:0]  read_resp;
      longint      read_taken;
      longint      write_taken;
      bit          read_complete;
      int          pattern;
      pattern = i % 4;
      axi_delay_max = 0;
      axi_ready_max = i % 4;
      axi_order = pattern == 2 ? 1 : 0;
      value = $urandom;
      @(posedge s_axi_aclk);
      #(skew_ns);
      fork
        begin
          if (pattern == 3) axi_wait(1);
          axi_write(REG_TOL_DEPENDENCE, value, 4'hF, resp, write_taken, complete);
          shadow_write(REG_TOL_DEPENDENCE, value, 4'hF);
        end
        begin
          if (pattern == 1) axi_wait(1);
          axi_read(REG_TOL_DEPENDENCE, read_data, read_resp, read_taken, read_complete);
        end
      join
      check(complete && read_complete && resp === OKAY && read_resp === OKAY, "write and read beside each other both complete");
      if (pattern == 0) begin
        check(write_taken < read_taken, "write and read offered at one edge: the write goes first");
        check(read_data === value, "the read after the write returns the new value");
      end
      if (pattern == 2) check(read_taken < write_taken, "a write address without its data does not hold up a read");
      if (pattern == 3) check(read_taken < write_taken, "a read offered a cycle ahead of a write goes first");
    end
    axi_order = 0;
    axi_ready_max = 0;

    // INT_ENABLE takes effect at once and irq follows one cycle later
    reg_write(REG_CONTROL, 32'h1);
    wait_past(last_taken + 4);
    check(irq === 1'b0, "irq low with INT_ENABLE clear");
    reg_write(REG_INT_ENABLE, 32'h4);
    performed = last_taken + 1;
    expect_core_level(performed + 1, performed + 1, H_IRQ, 1'b0, "irq one cycle after the INT_ENABLE write");
    expect_core_level(performed + 2, performed + 2, H_IRQ, 1'b1, "irq follows INT_ENABLE one cycle later");
    reg_write(REG_INT_ENABLE, 32'h0);
    performed = last_taken + 1;
    expect_core_level(performed + 1, performed + 1, H_IRQ, 1'b1, "irq one cycle after disabling");
    expect_core_level(performed + 2, performed + 2, H_IRQ, 1'b0, "irq falls one cycle after disabling");
    reg_write(REG_INT_ENABLE, 32'h4);

    // back-to-back W1C writes with the bit set again between them
    begin
      longint first_clear;
      longint again;
      longint second_clear;
      reg_write(REG_INT_STATUS, 32'h4);
      first_clear = last_taken + 1;
      write_start(again);
      reg_write(REG_INT_STATUS, 32'h4);
      second_clear = last_taken + 1;
      check(again == first_clear + 8 && second_clear == again + 8, "three accesses back to back");
      expect_core_level(first_clear + 2, again + 2, H_IRQ, 1'b0, "first W1C clears START_REFUSED");
      expect_core_level(again + 3, second_clear + 1, H_IRQ, 1'b1, "START_REFUSED set again between the W1C writes");
      expect_core_level(second_clear + 2, second_clear + 8, H_IRQ, 1'b0, "second W1C clears it again");
      expect_reg(REG_INT_STATUS, 32'h0, 32'hFFFF_FFFF, "INT_STATUS after the back-to-back W1C writes");
    end

    // back-to-back START writes: the first solves, the second is refused
    reg_write(REG_INT_ENABLE, 32'h1);
    load_record(at, "back-to-back starts");
    reg_write(REG_TOL_VIOLATION, tol_violation(at));
    reg_write(REG_TOL_DEPENDENCE, tol_dependence(at));
    reg_write(REG_ITERATION_LIMIT, {16'd0, limit_of(at)});
    res_ready_mode = 3;
    res_ready = 1'b0;
    start_solve("first of two starts");
    write_start(performed);
    check(performed == solve_start + 8, "two START writes back to back");
    wait_solve_done("back-to-back starts", solve_limit(at));
    expect_solve_registers(at, "back-to-back starts");
    expect_reg(REG_INT_STATUS, 32'h5, 32'hFFFF_FFFF, "the second START was refused once, the first solved");
    reg_write(REG_INT_STATUS, 32'h5);

    // a W1C of RESULT_SENT at the edge where the block sets it: set wins; a read of STATUS there sees the old value
    reg_write(REG_INT_ENABLE, 32'h8);
    hold_last_beat();
    @(posedge s_axi_aclk);
    #(skew_ns);
    // the write is granted at the next AXI edge A0, taken at A0+2 and performed at A0+3 = L+1
    aim = core_edge + 2 + 3;
    fork
      begin
        reg_write(REG_INT_STATUS, 32'h8);
      end
      begin
        while (core_edge < aim - 2) @(posedge clk);
        #(skew_ns);
        res_ready = 1'b1;
        @(posedge clk);
        #(skew_ns);
        res_ready = 1'b0;
      end
    join
    check(last_taken + 1 == aim, "the W1C write was performed at the aimed edge");
    receive_result(at, "back-to-back starts");
    check(result_last_edge + 1 == aim, $sformatf("last result beat at %0d, RESULT_SENT set at %0d with the W1C", result_last_edge, aim));
    expect_reg(REG_INT_STATUS, 32'h8, 32'hFFFF_FFFF, "RESULT_SENT set at the edge of its W1C stays set");
    expect_core_level(aim + 2, aim + 2, H_IRQ, 1'b1, "irq follows RESULT_SENT");
    reg_write(REG_INT_STATUS, 32'h8);

    // reads at the edge where RESULT_PENDING falls see it high, one edge later low;
    // and RESULT_SENT raises irq in both phases of the AXI clock
    for (int phase = 0; phase < 2; phase++) begin
      for (int late = 0; late < 2; late++) begin
        logic [31:0] status;
        reg_write(REG_INT_ENABLE, 32'h1);
        start_solve("status read at the end of a result frame");
        wait_solve_done("status read at the end of a result frame", solve_limit(at));
        reg_write(REG_INT_STATUS, 32'h1);
        reg_write(REG_INT_ENABLE, 32'h8);
        hold_last_beat();
        @(posedge s_axi_aclk);
        #(skew_ns);
        aim = core_edge + 2 + 3;
        fork
          begin
            reg_read(REG_STATUS, status);
          end
          begin
            // last beat taken at L = aim - 1 - late - 2*phase... phase picks the parity of L
            while (core_edge < aim - 2 - late - phase) @(posedge clk);
            #(skew_ns);
            res_ready = 1'b1;
            @(posedge clk);
            #(skew_ns);
            res_ready = 1'b0;
          end
        join
        receive_result(at, "status read at the end of a result frame");
        check(last_taken + 1 == aim, "the STATUS read was performed at the aimed edge");
        if (result_last_edge + 1 == aim) begin
          check(status[2] === 1'b1, "a read at the edge where RESULT_PENDING falls returns it high");
          same_edge_reads++;
        end
        if (result_last_edge + 1 < aim) check(status[2] === 1'b0, "a read after RESULT_PENDING fell returns it low");
        expect_core_level(result_last_edge + 3, result_last_edge + 3, H_IRQ, 1'b1, "irq two cycles after RESULT_SENT");
        expect_core_level(result_last_edge + 2, result_last_edge + 2, H_IRQ, 1'b0, "irq not before RESULT_SENT is set");
        reg_write(REG_INT_STATUS, 32'hF);
      end
    end
    res_ready_mode = 0;
    check(same_edge_reads > 0, "a STATUS read met the edge where RESULT_PENDING falls");
    check(irq_rise_phase[0] > 0 && irq_rise_phase[1] > 0,
          $sformatf("irq rose at AXI edges (%0d) and at middle edges (%0d)", irq_rise_phase[1], irq_rise_phase[0]));
  endtask

  // RESETS
  // A raw access: valids from now upto taken, ready for its response throughout, upto `stop` or a response.
  task automatic raw_access(input bit is_write, input logic [11:0] address, input logic [31:0] data, input longint offer,
                            input longint stop, output longint taken, output longint answered, output logic [1:0] resp,
                            output logic [31:0] read_data);
    taken = -1;
    answered = -1;
    resp = 2'bxx;
    read_data = 32'hxxxx_xxxx;
    while (core_edge < offer) @(posedge clk);
    settle();
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    if (is_write) begin
      s_axi_awaddr = address;
      s_axi_wdata = data;
      s_axi_wstrb = 4'hF;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = 1'b1;
    end else begin
      s_axi_araddr = address;
      s_axi_arvalid = 1'b1;
    end
    while (core_edge < stop && answered < 0) begin
      @(posedge s_axi_aclk);
      if (taken < 0 && (is_write ? s_axi_awready === 1'b1 : s_axi_arready === 1'b1)) taken = core_edge;
      else if (is_write ? s_axi_bvalid === 1'b1 : s_axi_rvalid === 1'b1) begin
        check(taken >= 0, "no response before the access is taken");
        answered = core_edge;
        resp = is_write ? s_axi_bresp : s_axi_rresp;
        read_data = s_axi_rdata;
      end
      #(skew_ns);
      if (taken >= 0) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_arvalid = 1'b0;
      end
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  // scenario observations
  longint      scene_grant;                // AXI edge at which the idle slave first samples the valids
  longint      scene_taken;
  longint      scene_answered;
  logic [1:0]  scene_resp;
  logic [31:0] scene_data;
  logic [31:0] scene_before;               // register value before the scenario
  logic [31:0] scene_value;                // value written by the access
  logic [31:0] scene_after;                // register value read after the reset
  bit          scene_irq_high;             // irq was high before the reset

  // The outcome of an access met by a core reset, for one choice of E1 and R1; "" when consistent.
  int outcome_seen [6];                     // OKAY, SLVERR, SLVERR though performed, granted after the reset, performed, dropped
  int judged_outcome;

  function automatic string judge_core_access(input bit is_write, input longint e1, input longint r1);
    longint e3;
    longint r2;
    longint r3;
    longint seen;
    longint grant;
    longint a2;
    bit     after;
    e3 = e1 + 2;
    r2 = r1 + 1;
    r3 = r1 + 2;
    seen = axi_at_or_after(e3);
    grant = scene_grant;
    while (grant >= e3 && grant <= r2) grant += 2;
    after = grant > r2;
    if (scene_taken != grant + 2) return $sformatf("taken at %0d, expected %0d", scene_taken, grant + 2);
    a2 = scene_taken + 2;
    judged_outcome = after ? 3 : a2 < seen ? 0 : (a2 == seen && scene_taken + 1 < e3) ? 2 : 1;
    if (after || a2 < seen) begin
      if (scene_answered != scene_taken + 4 || scene_resp !== OKAY)
        return $sformatf("answered %b at %0d, expected OKAY at %0d", scene_resp, scene_answered, scene_taken + 4);
    end else begin
      // also when the access was performed and the slave samples the acknowledge at the edge where it
      // first sees the reset
      if (scene_resp !== SLVERR) return $sformatf("answered %b, expected SLVERR", scene_resp);
      if (scene_answered < scene_taken + 2 || scene_answered > r3 + 20) return $sformatf("SLVERR at %0d, expected by %0d", scene_answered, r3 + 20);
    end
    if (!is_write && scene_resp === SLVERR && scene_data !== 32'd0) return "SLVERR read data is not 0";
    if (!is_write && scene_resp === OKAY && scene_data !== (after ? TOL_RESET : scene_before))
      return $sformatf("read returned %h", scene_data);
    if (scene_after !== ((is_write && after) ? scene_value : TOL_RESET))
      return $sformatf("TOL_VIOLATION after the reset is %h", scene_after);
    for (longint a = axi_at_or_after(e3); a <= r2; a += 2)
      if (axi_at(a + 2, A_AWREADY) !== 1'b0 || axi_at(a + 2, A_ARREADY) !== 1'b0) return $sformatf("a ready high in the cycle from %0d", a);
    for (longint e = e3 + 1; e <= r3; e++) if (core_at(e, H_LD_READY) !== 1'b0) return $sformatf("ld_ready high at %0d", e);
    if (core_at(r3 + 1, H_LD_READY) !== 1'b1) return $sformatf("ld_ready not high at R4 = %0d", r3 + 1);
    for (longint e = e3 + 1; e <= r3 + 8; e++) if (core_at(e, H_IRQ) !== 1'b0) return $sformatf("irq high at %0d", e);
    return "";
  endfunction

  function automatic string judge_core_candidates(input bit is_write);
    string verdict;
    string first;
    first = "";
    for (int i = 0; i < 2; i++)
      for (int j = 0; j < 2; j++) begin
        verdict = judge_core_access(is_write, core_first_low[i], core_first_high[j]);
        if (verdict == "") return "";
        if (first == "") first = verdict;
      end
    return first;
  endfunction

  task automatic core_reset_during_access(input bit is_write, input int offset, input int placement);
    string  what;
    string  verdict;
    longint stop;
    what = $sformatf("core reset at a %s %0d edges from the grant, placed %s the edge", is_write ? "write" : "read",
                     offset, place_name(placement));
    // irq high before the reset, from a refused start
    scene_before = $urandom;
    scene_value = ~scene_before;
    reg_write(REG_TOL_VIOLATION, scene_before);
    reg_write(REG_INT_ENABLE, 32'h4);
    reg_write(REG_CONTROL, 32'h1);
    wait_past(last_taken + 4);
    scene_irq_high = (irq === 1'b1);
    check(scene_irq_high, {what, ": irq high before the reset"});
    model_on = 1'b0;
    @(posedge s_axi_aclk);
    #(skew_ns);
    scene_grant = core_edge + 12;
    stop = scene_grant + 80;
    fork
      raw_access(is_write, REG_TOL_VIOLATION, scene_value, scene_grant - 2, stop, scene_taken, scene_answered, scene_resp, scene_data);
      core_reset_pulse(scene_grant + offset, placement, CORE_RESET_EDGES, placement);
    join
    core_state_reset();
    model_resume();
    reg_read(REG_TOL_VIOLATION, scene_after);
    wait_past(core_first_high[1] + 12);
    verdict = judge_core_candidates(is_write);
    check(verdict == "", {what, ": ", verdict});
    if (verdict == "") outcome_seen[judged_outcome]++;
    if (is_write && scene_taken > core_first_high[0]) shadow_tol_violation = scene_value;
    expect_reset_values_quick(what, 32'h0);
  endtask

  // the registers a core reset clears, with the access's own effect allowed for
  task automatic expect_reset_values_quick(input string what, input logic [31:0] int_status);
    expect_reg(REG_STATUS, 32'd0, 32'hFFFF_FFFF, {what, ": STATUS"});
    expect_reg(REG_INT_STATUS, int_status, 32'hFFFF_FFFF, {what, ": INT_STATUS"});
    expect_reg(REG_INT_ENABLE, 32'd0, 32'hFFFF_FFFF, {what, ": INT_ENABLE"});
    expect_reg(REG_SOLVE_COUNT, 32'd0, 32'hFFFF_FFFF, {what, ": SOLVE_COUNT"});
    expect_reg(REG_ITERATION_LIMIT, LIMIT_RESET, 32'hFFFF_FFFF, {what, ": ITERATION_LIMIT"});
  endtask

  // The first accesses after a reset: a read held from inside the reset is taken exactly when allowed.
  task automatic first_access_after_reset(input int kind, input int placement);
    string       what;
    longint      taken;
    longint      answered;
    logic [1:0]  resp;
    logic [31:0] data;
    longint      expected [2];
    bit          hit;
    longint      mark;
    what = $sformatf("first access after a %s reset placed %s the edge", reset_name(kind), place_name(placement));
    model_on = 1'b0;
    @(posedge clk);
    #(skew_ns);
    mark = core_edge + 3;
    fork
      begin
        if (kind != 1) core_reset_pulse(mark, placement, CORE_RESET_EDGES, placement);
      end
      begin
        if (kind != 0) axi_reset_pulse(mark, placement, AXI_RESET_EDGES, placement);
      end
      begin
        // valids and ld_valid offered from inside the reset, once it certainly acts
        if (kind != 1) while (core_edge < sampled_first(mark, placement, 1'b1) + 3) @(posedge clk);
        if (kind != 0) while (core_edge < axi_sampled_first(mark, placement, 1'b1) + 4) @(posedge clk);
        #(skew_ns);
        if (kind != 1) begin
          ld_valid = 1'b1;
          ld_data = 64'hFFFF_0000_0000_0000;
          ld_last = 1'b1;
        end
        fork
          begin
            do @(posedge clk); while (!(ld_valid === 1'b1 && ld_ready === 1'b1) && core_edge < mark + 80);
            #(skew_ns);
            idle_load_inputs();
          end
        join_none
        raw_access(1'b0, REG_ID, 32'd0, core_edge, mark + 80, taken, answered, resp, data);
        check(resp === OKAY && data === ID_VALUE, {what, ": the first read after the reset returns ID"});
      end
    join
    wait_past(mark + 90);
    hit = 1'b0;
    for (int i = 0; i < 2; i++) begin
      for (int j = 0; j < 2; j++) begin
        longint first;
        first = 0;
        if (kind != 1) first = axi_at_or_after(core_first_high[i] + 2) + 2;
        if (kind != 0 && axi_first_high[j] + 6 > first) first = axi_first_high[j] + 6;
        if (taken == first) hit = 1'b1;
      end
    end
    check(hit, $sformatf("%s: read taken at %0d, R1 %0d..%0d, G1 %0d..%0d", what, taken, core_first_high[0], core_first_high[1],
                         axi_first_high[0], axi_first_high[1]));
    if (kind != 1) begin
      // ld_valid held through the reset: the beat is taken at R4, and it is a bad one-beat frame
      hit = 1'b0;
      for (int i = 0; i < 2; i++)
        if (first_core_high(core_first_low[0] + 3, mark + 80, H_LD_READY) == core_first_high[i] + 3) hit = 1'b1;
      check(hit, $sformatf("%s: ld_ready first high at R4 (%0d), R1 %0d..%0d", what,
                           first_core_high(core_first_low[0] + 3, mark + 80, H_LD_READY), core_first_high[0], core_first_high[1]));
      expect_core_reset_outputs(what);
      core_state_reset();
    end
    if (kind != 0) expect_axi_reset_outputs(what);
    idle_load_inputs();
    model_resume();
    expect_reg(REG_INT_STATUS, kind != 1 ? 32'h2 : 32'h0, 32'hFFFF_FFFF, {what, ": INT_STATUS"});
    reg_write(REG_INT_STATUS, 32'hF);
  endtask

  // The outcome of an access met by an AXI reset, for one choice of F1 and G1; "" when consistent.
  // kind 0 writes INT_ENABLE, 1 writes START, 2 reads INT_ENABLE.
  longint scene_probe_taken;
  bit     scene_first_over;
  int     scene_solves;

  function automatic string judge_axi_access(input int kind, input longint f1, input longint g1);
    longint f2;
    longint f3;
    longint g2;
    longint g4;
    longint taken;
    bit     performed;
    f2 = f1 + 2;
    f3 = f1 + 4;
    g2 = g1 + 2;
    g4 = g1 + 6;
    taken = scene_grant < f3 ? scene_grant + 2 : -1;
    if (scene_taken != taken) return $sformatf("taken at %0d, expected %0d", scene_taken, taken);
    performed = taken >= 0 && taken <= f1;
    judged_outcome = performed ? 4 : 5;
    if (performed && taken + 4 < f3) begin
      if (scene_answered != taken + 4 || scene_resp !== OKAY) return $sformatf("answered %b at %0d, expected OKAY at %0d", scene_resp, scene_answered, taken + 4);
    end else if (performed && taken + 4 == f3) begin
      if (scene_answered >= 0 && (scene_answered != f3 || scene_resp !== OKAY)) return $sformatf("answered %b at %0d", scene_resp, scene_answered);
    end else if (scene_answered >= 0) return $sformatf("answered at %0d, but no response is due", scene_answered);
    if (kind == 2 && scene_answered >= 0 && scene_data !== scene_before) return $sformatf("read returned %h", scene_data);
    if (kind == 0 && scene_after !== (performed ? scene_value : scene_before)) return $sformatf("INT_ENABLE is %h after the reset", scene_after);
    if (kind == 1 && scene_solves != (performed ? 1 : 0)) return $sformatf("%0d solves after the reset", scene_solves);
    for (longint a = f3; a <= g2; a += 2) begin
      logic [15:0] seen;
      seen = {6'd0, axi_at(a + 2, A_RREADY), axi_at(a + 2, A_BREADY), 3'd0, axi_at(a + 2, A_RVALID), axi_at(a + 2, A_BVALID),
              axi_at(a + 2, A_ARREADY), axi_at(a + 2, A_WREADY), axi_at(a + 2, A_AWREADY)};
      if (seen[4:0] !== 5'd0) return $sformatf("slave outputs %b in the cycle from %0d", seen[4:0], a);
    end
    if (scene_probe_taken != g4) return $sformatf("first access after the reset taken at %0d, expected G4 = %0d", scene_probe_taken, g4);
    return "";
  endfunction

  task automatic axi_reset_during_access(input int kind, input int offset, input int placement, input int record);
    string       what;
    string       verdict;
    longint      stop;
    longint      answered;
    logic [1:0]  resp;
    logic [31:0] data;
    logic [31:0] count;
    what = $sformatf("AXI reset at access kind %0d (0 INT_ENABLE write, 1 START, 2 read) %0d edges from the grant, placed %s the edge",
                     kind, offset, place_name(placement));
    // INT_ENABLE is the register written or read, with SOLVE_DONE kept clear so irq stays low
    scene_before = {28'd0, 4'($urandom)} & 32'hE;
    scene_value = kind == 1 ? 32'h1 : {28'd0, ~scene_before[3:0]} & 32'hE;
    reg_write(REG_INT_ENABLE, kind == 1 ? 32'h1 : scene_before);
    reg_read(REG_SOLVE_COUNT, count);
    model_on = 1'b0;
    @(posedge s_axi_aclk);
    #(skew_ns);
    scene_grant = core_edge + 12;
    scene_first_over = 1'b0;
    fork
      begin
        raw_access(kind != 2, kind == 1 ? REG_CONTROL : REG_INT_ENABLE, scene_value,
                   scene_grant - 2, scene_grant + offset + 6, scene_taken, scene_answered, scene_resp, scene_data);
        scene_first_over = 1'b1;
      end
      begin
        axi_reset_pulse(scene_grant + offset, placement, AXI_RESET_EDGES, placement);
        wait (scene_first_over);
        check(core_edge < axi_first_high[0] + 4, {what, ": bench offers the first access after the reset before G3"});
        raw_access(1'b0, REG_ID, 32'd0, core_edge, core_edge + 40, scene_probe_taken, answered, resp, data);
        check(resp === OKAY && data === ID_VALUE, {what, ": ID read after the reset"});
      end
    join
    model_resume();
    if (kind == 0) reg_read(REG_INT_ENABLE, scene_after);
    if (kind == 1) begin
      core_wait(4);
      reg_read(REG_SOLVE_COUNT, data);
      scene_solves = int'(data - count);
      if (scene_solves == 1) begin
        solves++;
        solve_start = scene_taken + 1;
        solve_hold_from = solve_start + 1;
        wait_solve_done(what, solve_limit(record));
        receive_result(record, what);
        last_termination = status_of(record);
        last_active = q_of(record);
        reg_read(REG_INT_STATUS, data);
        check(data === 32'h9, {what, ": the start was performed once (no START_REFUSED)"});
        reg_write(REG_INT_STATUS, 32'hF);
      end
    end
    verdict = "";
    for (int i = 0; i < 2; i++)
      for (int j = 0; j < 2; j++) begin
        string one;
        one = judge_axi_access(kind, axi_first_low[i], axi_first_high[j]);
        if (one == "" && verdict != "ok") outcome_seen[judged_outcome]++;
        if (one == "") verdict = "ok";
        else if (verdict == "") verdict = one;
      end
    check(verdict == "ok", {what, ": ", verdict});
    if (kind == 0) shadow_int_enable = scene_after;
  endtask

  task automatic test_reset_core();
    read_cases("tests/cases/review.hex");
    for (int placement = BEFORE; placement <= AFTER; placement++) begin
      first_access_after_reset(0, placement);
      for (int offset = -3; offset <= 9; offset++) begin
        core_reset_during_access(1'b1, offset, placement);
        core_reset_during_access(1'b0, offset, placement);
      end
    end
    check(outcome_seen[0] > 0 && outcome_seen[1] > 0 && outcome_seen[2] > 0 && outcome_seen[3] > 0,
          $sformatf("the sweep met OKAY (%0d), SLVERR (%0d), SLVERR after the acknowledge (%0d) and after-reset grants (%0d)",
                    outcome_seen[0], outcome_seen[1], outcome_seen[2], outcome_seen[3]));
    test_mode_reset();
    core_reset_mid_solve();
  endtask

  // With test_mode high the synchronizer is bypassed: the pin clears ld_ready at the first edge
  // that samples it low, where the synchronized reset takes until E3.
  task automatic test_mode_reset();
    longint mark;
    model_on = 1'b0;
    @(posedge clk);
    #(skew_ns);
    check(ld_ready === 1'b1, "ld_ready high before the test_mode reset");
    test_mode = 1'b1;
    mark = core_edge + 2;
    drive_core_reset(1'b0, mark, AFTER);
    drive_core_reset(1'b1, mark + 2, AFTER);
    core_wait(2);
    test_mode = 1'b0;
    expect_core_level(mark + 2, mark + 3, H_LD_READY, 1'b0, "ld_ready cleared at the pin's first low edge with test_mode high");
    core_state_reset();
    // leave through an ordinary reset, so that the synchronizer holds a known state again
    @(posedge clk);
    #(skew_ns);
    core_reset_pulse(core_edge + 2, BEFORE, CORE_RESET_EDGES, BEFORE);
    expect_reset_values_quick("after the test_mode reset", 32'h0);
  endtask

  task automatic test_reset_axi();
    int at;
    read_cases("tests/cases/review.hex");
    at = smallest_record();
    reg_write(REG_INT_ENABLE, 32'h1);
    load_record(at, "problem for the AXI reset runs");
    reg_write(REG_TOL_VIOLATION, tol_violation(at));
    reg_write(REG_TOL_DEPENDENCE, tol_dependence(at));
    reg_write(REG_ITERATION_LIMIT, {16'd0, limit_of(at)});
    for (int placement = BEFORE; placement <= AFTER; placement++) begin
      first_access_after_reset(1, placement);
      for (int offset = -4; offset <= 8; offset++) begin
        axi_reset_during_access(0, offset, placement, at);
        axi_reset_during_access(2, offset, placement, at);
        reg_write(REG_INT_ENABLE, 32'h1);
        axi_reset_during_access(1, offset, placement, at);
      end
    end
    check(outcome_seen[4] > 0 && outcome_seen[5] > 0,
          $sformatf("the sweep met performed (%0d) and dropped (%0d) accesses", outcome_seen[4], outcome_seen[5]));
    axi_reset_mid_traffic(at);
  endtask

  // A core reset in a running solve, with an AXI read in flight and a frame waiting at the load port.
  task automatic core_reset_mid_solve();
    longint      mark;
    longint      taken;
    longint      answered;
    logic [1:0]  resp;
    logic [31:0] data;
    int          longest;
    longest = longest_record(40);
    reg_write(REG_INT_ENABLE, 32'h1);
    load_record(longest, "core reset in a solve");
    reg_write(REG_TOL_VIOLATION, tol_violation(longest));
    reg_write(REG_ITERATION_LIMIT, {16'd0, limit_of(longest)});
    start_solve("core reset in a solve");
    core_wait(100);
    model_on = 1'b0;
    frame_of_record(longest);
    mark = core_edge + 6;
    fork
      send_frame();
      raw_access(1'b0, REG_STATUS, 32'd0, core_edge, mark + 60, taken, answered, resp, data);
      core_reset_pulse(mark, AFTER, CORE_RESET_EDGES, BEFORE);
    join
    core_state_reset();
    expect_core_reset_outputs("core reset in a solve");
    check(frame_first_edge == core_first_high[0] + 3, $sformatf("the waiting header is taken at R4 (%0d, R1 %0d)", frame_first_edge, core_first_high[0]));
    check(resp === SLVERR || resp === OKAY, "the read in flight is answered");
    model_resume();
    expect_frame_outcome("frame taken after a core reset in a solve");
    core_wait(2000);
    check(res_beats.size() == 0, "no result frame for a solve stopped by the core reset");
    expect_reg(REG_SOLVE_COUNT, 32'd0, 32'hFFFF_FFFF, "SOLVE_COUNT after a core reset in a solve");
    reg_write(REG_INT_ENABLE, 32'h1);
    solve_loaded(longest, "solve after a core reset in a solve");
  endtask

  // An AXI reset while a frame loads, a solve runs and a result frame goes out: the core is not affected.
  task automatic axi_reset_mid_traffic(input int at);
    longint mark;
    logic [31:0] data;
    reg_write(REG_INT_ENABLE, 32'h1);
    res_ready_mode = 1;
    ld_gap_max = 2;
    ld_gap_percent = 30;
    frame_of_record(at);
    fork
      begin
        send_frame();
      end
      begin
        core_wait(frame.size() / 2);
        model_on = 1'b0;
        @(posedge clk);
        #(skew_ns);
        axi_reset_pulse(core_edge + 1, ON, AXI_RESET_EDGES + 2, AFTER);
        model_resume();
      end
    join
    expect_axi_reset_outputs("AXI reset in a load");
    expect_frame_outcome("frame loaded across an AXI reset");
    expect_config("configuration kept across an AXI reset");
    start_solve("AXI reset in a solve and a result frame");
    core_wait(20);
    model_on = 1'b0;
    @(posedge clk);
    #(skew_ns);
    axi_reset_pulse(core_edge + 2, BEFORE, AXI_RESET_EDGES, BEFORE);
    model_resume();
    wait_solve_done("AXI reset in a solve", solve_limit(at));
    model_on = 1'b0;
    fork
      begin
        while (res_beats.size() == 0) @(posedge clk);
        #(skew_ns);
        axi_reset_pulse(core_edge + 1, AFTER, AXI_RESET_EDGES, ON);
      end
      receive_result(at, "AXI reset in a result frame");
    join
    model_resume();
    expect_solve_registers(at, "AXI reset in a solve and a result frame");
    clear_interrupts(4'b1001);
    expect_config("configuration kept across AXI resets");
  endtask

  // Random register writes with a partly loaded frame or a solve in progress, then a reset of either
  // or both domains, at the minimum length or longer.
  task automatic test_reset_both();
    int at;
    read_cases("tests/cases/review.hex");
    at = smallest_record();
    for (int placement = BEFORE; placement <= AFTER; placement++) first_access_after_reset(2, placement);
    load_record(at, "problem for the random-state rounds");
    for (int round = 0; round < 12; round++) begin
      int          which;
      bit          solving;
      int          beats;
      longint      mark;
      int          core_length;
      int          axi_length;
      int          placement;
      string       what;
      logic [31:0] data;
      which = round % 3;
      solving = ((round / 3) % 2) == 1;
      placement = int'($urandom_range(2, 0));
      core_length = CORE_RESET_EDGES + (round < 6 ? 0 : int'($urandom_range(20, 0)));
      axi_length = AXI_RESET_EDGES + (round < 6 ? 0 : int'($urandom_range(10, 0)));
      what = $sformatf("random state, round %0d, %s reset %s", round, reset_name(which), solving ? "in a solve" : "in a load");
      axi_delay_max = 2;
      axi_ready_max = 2;
      axi_order = -1;
      if (!loaded) load_record(at, what);
      if (solving) begin
        reg_write(REG_TOL_VIOLATION, tol_violation(at));
        reg_write(REG_TOL_DEPENDENCE, tol_dependence(at));
        reg_write(REG_ITERATION_LIMIT, {16'd0, limit_of(at)});
        reg_write(REG_INT_ENABLE, 32'h1);
        res_ready_mode = 2;
        start_solve(what);
        solve_timed = 1'b0;
      end
      // random writes; a START is refused, as the result frame is held pending or nothing is loaded
      for (int i = 0; i < 6; i++) begin
        case ($urandom_range(4, 0))
          0: reg_write(REG_INT_ENABLE, $urandom);
          1: reg_write(REG_TOL_VIOLATION, $urandom);
          2: reg_write(REG_TOL_DEPENDENCE, $urandom);
          3: reg_write(REG_ITERATION_LIMIT, $urandom);
          default: if (solving) reg_write(REG_CONTROL, 32'h1);
        endcase
      end
      if (!solving) begin
        frame_of_record(at);
        beats = int'($urandom_range(frame.size() - 2, 1));
        send_beats(0, beats);
        loaded = 1'b0;
        offer_beat(frame[beats][63:0], frame[beats][64]);
      end
      @(posedge clk);
      #(skew_ns);
      mark = core_edge + 2;
      fork
        begin
          if (which != 1) core_reset_pulse(mark, placement, core_length, placement);
        end
        begin
          if (which != 0) axi_reset_pulse(mark, placement, axi_length, placement);
        end
      join
      if (!solving) begin
        // the beat offered through the reset is taken after it, or before a reset of the AXI side alone
        while (offered_taken < 0) @(posedge clk);
        #(skew_ns);
      end
      if (which != 1) begin
        expect_core_reset_outputs(what);
        core_state_reset();
      end
      if (which != 0) expect_axi_reset_outputs(what);
      model_resume();
      if (which != 1) begin
        // a payload beat taken first after a core reset starts a bad frame
        expect_reset_values_quick(what, (!solving && offered_taken > core_first_high[0]) ? 32'h2 : 32'h0);
        expect_config(what);
        res_ready_mode = 1;
        core_wait(300);
        foreach (res_beats[i]) check(res_beats[i][64] === 1'b0, {what, ": no whole result frame from a solve stopped by the reset"});
        res_beats.delete();
        res_beat_edges.delete();
        if (!solving) begin
          // the rest of the cut frame is discarded through its ld_last
          frame_of_record(at);
          send_beats(beats + 1, frame.size() - beats - 1);
          core_wait(LOAD_CHECK_EDGES + 2);
          expect_reg(REG_STATUS, 32'd0, 32'h0000_0002, {what, ": LOADED clear after a cut frame"});
        end
      end else begin
        expect_config(what);
        if (solving) begin
          res_ready_mode = 1;
          receive_result(at, what);
          expect_solve_registers(at, what);
        end else begin
          frame_of_record(at);
          send_beats(beats + 1, frame.size() - beats - 1);
          expect_frame_outcome(what);
        end
      end
      reg_write(REG_INT_STATUS, 32'hF);
      reg_write(REG_INT_ENABLE, 32'h1);
      if (!loaded) load_record(at, what);
      solve_loaded(at, what);
    end
  endtask

  // Core resets in the middle of a load frame and of a result frame.
  task automatic test_reset_stream();
    int at;
    int beats;
    longint mark;
    read_cases("tests/cases/review.hex");
    at = smallest_record();
    ld_gap_max = 2;
    ld_gap_percent = 30;
    for (int round = 0; round < 6; round++) begin
      string what;
      int    placement;
      what = $sformatf("core reset in a load frame, round %0d", round);
      placement = round % 3;
      reg_write(REG_INT_ENABLE, 32'h1);
      frame_of_record(at);
      beats = 1 + round * (frame.size() - 2) / 6;
      send_beats(0, beats);
      // the source keeps offering the frame through the reset, as a DMA would
      fork
        begin
          @(posedge clk);
          #(skew_ns);
          mark = core_edge + 1;
          core_reset_pulse(mark, placement, CORE_RESET_EDGES, placement);
        end
        send_beats(beats, frame.size() - beats);
      join
      core_state_reset();
      expect_core_reset_outputs(what);
      core_wait(LOAD_CHECK_EDGES + 2);
      // either the cut frame's tail was discarded as a bad frame or it had all gone in before the reset
      expect_reg(REG_STATUS, 32'd0, 32'h0000_0002, {what, ": LOADED clear after the cut frame"});
      if (frame_last_edge > core_first_high[1] + 2)
        expect_reg(REG_INT_STATUS, 32'h2, 32'hFFFF_FFFF, {what, ": FRAME_ERROR for the rest of the cut frame"});
      reg_write(REG_INT_STATUS, 32'hF);
      reg_write(REG_INT_ENABLE, 32'h1);
      load_record(at, what);
      solve_loaded(at, what);
    end

    // a fresh frame straight after the reset loads normally
    frame_of_record(at);
    send_beats(0, 3);
    @(posedge clk);
    #(skew_ns);
    core_reset_pulse(core_edge + 1, BEFORE, CORE_RESET_EDGES, AFTER);
    core_state_reset();
    reg_write(REG_INT_ENABLE, 32'h1);
    load_record(at, "fresh frame after a reset in a load");
    solve_loaded(at, "fresh frame after a reset in a load");

    // core reset in the result frame: the frame stops without res_last, and the next solve counts from 1
    for (int round = 0; round < 3; round++) begin
      string what;
      int    cut;
      what = $sformatf("core reset in a result frame, round %0d", round);
      res_ready_mode = 1;
      res_ready_percent = 40;
      start_solve(what);
      wait_solve_done(what, solve_limit(at));
      cut = 1 + round % (result_length(at) - 1);
      while (res_beats.size() < cut) @(posedge clk);
      #(skew_ns);
      // the sink stops taking beats, so the frame is certainly cut by the reset
      res_ready_mode = 3;
      res_ready = 1'b0;
      core_reset_pulse(core_edge + 1, round, CORE_RESET_EDGES, round);
      res_ready_mode = 1;
      expect_core_reset_outputs(what);
      core_state_reset();
      core_wait(10);
      check(res_beats.size() < result_length(at), {what, ": the frame stopped"});
      foreach (res_beats[i]) check(res_beats[i][64] === 1'b0, {what, ": no res_last in the cut frame"});
      res_beats.delete();
      res_beat_edges.delete();
      expect_reset_values_quick(what, 32'h0);
      reg_write(REG_INT_ENABLE, 32'h1);
      load_record(at, what);
      solve_loaded(at, what);
      check(solves == 1, {what, ": the first solve after the reset is number 1"});
    end
  endtask

  // Each test runs in a process of its own, started by the main process through an event, which has no
  // start value: a netlist run starts the bench's variables at random values.
  event test_go;
  bit   test_over;
  initial begin @(test_go); if (test_name == "workload") begin test_workload(); test_over = 1'b1; end end
  initial begin @(test_go); if (test_name == "cases") begin test_cases(); test_over = 1'b1; end end
  initial begin @(test_go); if (test_name == "frames") begin test_frames(); test_over = 1'b1; end end
  initial begin @(test_go); if (test_name == "reload") begin test_reload(); test_over = 1'b1; end end
  initial begin @(test_go); if (test_name == "backpressure") begin test_backpressure(); test_over = 1'b1; end end
  initial begin @(test_go); if (test_name == "axi") begin test_axi(); test_over = 1'b1; end end
  initial begin @(test_go); if (test_name == "reset_core") begin test_reset_core(); test_over = 1'b1; end end
  initial begin @(test_go); if (test_name == "reset_axi") begin test_reset_axi(); test_over = 1'b1; end end
  initial begin @(test_go); if (test_name == "reset_both") begin test_reset_both(); test_over = 1'b1; end end
  initial begin @(test_go); if (test_name == "reset_stream") begin test_reset_stream(); test_over = 1'b1; end end

  task automatic run_test(input string name);
    if (!(name inside {"workload", "cases", "frames", "reload", "backpressure", "axi", "reset_core", "reset_axi",
                       "reset_both", "reset_stream"})) begin
      check(1'b0, {"unknown test ", name});
      return;
    end
    -> test_go;
    wait (test_over);
  endtask

  // RUN
  longint watchdog_edges;

  initial begin
    errors = 0;
    checks = 0;
    finished = 1'b0;
    test_over = 1'b0;
    min_checks = 50;
    hist_first = 1;
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = 12'd0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = 32'd0;
    s_axi_wstrb = 4'd0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 12'd0;
    s_axi_rready = 1'b0;
    ld_valid = 1'b0;
    ld_data = 64'd0;
    ld_last = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'd0;
    x_checks_core = 1'b0;
    x_checks_axi = 1'b0;
    model_on = 1'b0;
    model_state = M_IDLE;
    axi_delay_max = 0;
    axi_ready_max = 0;
    axi_order = 0;
    ld_gap_max = 0;
    ld_gap_percent = 0;
    rst_low_recent = 0;
    aresetn_low_recent = 0;
    irq_rise_phase[0] = 0;
    irq_rise_phase[1] = 0;
    irq_before = 1'b0;
    max_add_cycles = 0;
    cycles_offset = -1;
    solve_hold_from = -1;
    solve_timed = 1'b0;
    foreach (outcome_seen[i]) outcome_seen[i] = 0;
    max_rotation_cycles = 0;
    full_size_solves = 0;
    last_taken = -1;
    core_state_reset();
    begin
      int seed;
      if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    end
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    // about twice each run's length, so that a hang costs little
    case (test_name)
      "workload": watchdog_edges = 200000;
      "cases": watchdog_edges = $test$plusargs("file=long_drops") ? 350000 : 100000;
      "frames": watchdog_edges = 20000;
      "backpressure": watchdog_edges = 240000;
      "reset_core": watchdog_edges = 30000;
      "reset_axi": watchdog_edges = 40000;
      "reset_both": watchdog_edges = 30000;
      default: watchdog_edges = 20000;
    endcase
    void'($value$plusargs("watchdog=%d", watchdog_edges));
    power_on_reset();
    model_resume();
    run_test(test_name);
    finish_run();
  end

  initial begin
    #1;
    wait (core_edge > watchdog_edges);
    check(1'b0, $sformatf("watchdog: no verdict within %0d clk cycles", watchdog_edges));
    finish_run();
  end

  bit finished;

  task automatic finish_run();
    if (finished) return;
    finished = 1'b1;
    check(checks >= min_checks, $sformatf("the run made %0d checks, at least %0d expected", checks, min_checks));
    $display("%s: %0d checks, %0d mismatches, %0d clk cycles", test_name, checks, errors, core_edge);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d mismatches", test_name, errors);
    $finish;
  endtask

endmodule
