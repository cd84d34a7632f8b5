// Core reset at the load, result and register ports of oolong_qp, checked inside the block.
module tb_reset_ports;

  timeunit 1ps;
  timeprecision 1ps;

  // REGISTER MAP
  localparam logic [11:0] REG_ID              = 12'h000;
  localparam logic [11:0] REG_CONTROL         = 12'h004;
  localparam logic [11:0] REG_STATUS          = 12'h008;
  localparam logic [11:0] REG_INT_STATUS      = 12'h00C;
  localparam logic [11:0] REG_INT_ENABLE      = 12'h010;
  localparam logic [11:0] REG_TOL_VIOLATION   = 12'h014;
  localparam logic [11:0] REG_SOLVE_COUNT     = 12'h020;

  localparam logic [31:0] ID_VALUE  = 32'h51A0_0100;
  localparam logic [31:0] TOL_RESET = 32'h3586_37BD;
  localparam logic [31:0] TOL_WRITE = 32'h3C23_D70A;  // 0.01
  localparam logic [31:0] ONE       = 32'h3F80_0000;

  localparam logic [31:0] STATUS_LOADED     = 32'h0000_0002;
  localparam logic [31:0] INT_FRAME_ERROR   = 32'h0000_0002;
  localparam logic [31:0] INT_ALL           = 32'h0000_000F;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int MIN_RESET_EDGES  = 4;
  localparam int LONG_RESET_EDGES = 7;      // odd, so R1 falls on the other clock phase than E1
  localparam int WAIT_LIMIT       = 20000;  // clk edges any single wait may take
  localparam longint RUN_LIMIT    = 400000; // clk edges of the whole run

  // CLOCKS
  // s_axi_aclk is set in the same step as clk, so both rise in one time slot and no process sees
  // one clock ahead of the other.
  localparam int CLK_HIGH_PS = 4347;
  localparam int CLK_LOW_PS  = 4348;
  localparam int DRIVE_PS    = 1000;        // bench inputs change this long after an edge

  logic   clk;
  logic   s_axi_aclk;
  longint edge_count;                       // number of the latest clk edge, odd numbers are AXI edges

  initial begin
    clk = 1'b0;
    s_axi_aclk = 1'b0;
    edge_count = 0;
    #(CLK_LOW_PS);
    forever begin
      edge_count = edge_count + 1;
      s_axi_aclk = edge_count[0];
      clk = 1'b1;
      #(CLK_HIGH_PS);
      clk = 1'b0;
      #(CLK_LOW_PS);
    end
  end

  function automatic longint edge_time_ps(input longint number);
    return CLK_LOW_PS + (number - 1) * (CLK_HIGH_PS + CLK_LOW_PS);
  endfunction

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
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // FAILURES
  string  scenario;
  int     failures;
  string  first_failure;
  longint reset_first;                      // E1 of the latest core reset
  longint release_first;                    // R1 of the latest core reset, 0 while it lasts
  int     resets;

  // string arguments keep Verilator from padding the shorter literal of a conditional
  function automatic string either(input bit condition, input string when_true, input string when_false);
    if (condition) return when_true;
    return when_false;
  endfunction

  function automatic string phase_name(input longint number);
    if (number[0]) return "AXI";
    return "middle";
  endfunction

  function automatic string edge_name(input longint number);
    string phase;
    phase = {phase_name(number), " edge"};
    if (reset_first != 0 && number >= reset_first && (release_first == 0 || number < release_first)) begin
      return $sformatf("E%0d, %s", number - reset_first + 1, phase);
    end
    if (release_first != 0 && number >= release_first) begin
      return $sformatf("R%0d, %s", number - release_first + 1, phase);
    end
    return phase;
  endfunction

  function automatic void fail(input string check, input longint number);
    string line;
    line = $sformatf("%s at clk edge %0d (%s) %0.3f ns [%s]", check, number, edge_name(number),
                     real'(edge_time_ps(number)) / 1000.0, scenario);
    failures++;
    if (failures == 1) first_failure = line;
    if (failures <= 40) $display("FAIL %s", line);
  endfunction

  // EDGE MONITOR
  // Every clk edge checks the sampled ports against the reset state behind them and records the
  // transfers, which the scenarios read one drive step after the edge.
  longint low_index;                        // E index of this edge, 0 when rst_n is sampled high
  longint high_index;                       // R index of this edge, 0 in reset
  bit     port_window;                      // E3 through R2
  bit     logic_window;                     // E4 through R3
  bit     axi_cycle_in_reset;               // the AXI cycle that ends here began at an edge from E3 to R2
  bit     ld_taken;
  bit     res_taken;
  bit     aw_taken;
  bit     ar_taken;
  bit     b_taken;
  bit     r_taken;
  logic [1:0]  sampled_resp;
  logic [31:0] sampled_rdata;
  longint ld_edges [$];
  longint perform_edges [$];
  longint last_res_valid;                   // latest edge that sampled res_valid high
  logic [63:0] result_beats [$];
  bit     result_lasts [$];
  bit     acknowledge_history [64];         // at clk edge k, entry k % 64
  bit     e3_ld_taken;
  bit     e3_res_valid;
  bit     e3_irq;

  initial begin
    low_index = 0;
    high_index = 0;
    reset_first = 0;
    release_first = 0;
    resets = 0;
    failures = 0;
    axi_cycle_in_reset = 1'b0;
    last_res_valid = 0;
    scenario = "power-on";
  end

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      if (low_index == 0) begin
        reset_first = edge_count;
        release_first = 0;
        resets++;
      end
      low_index++;
      high_index = 0;
    end else begin
      if (low_index != 0) release_first = edge_count;
      low_index = 0;
      high_index++;
    end
    port_window = (low_index >= 3) || (low_index == 0 && high_index <= 2);
    logic_window = (low_index >= 4) || (low_index == 0 && high_index <= 3);

    // logic behind the ports
    if (dut.u_load.rst_n !== 1'b1 && ld_ready !== 1'b0) begin
      fail("ld_ready high while the load logic is in reset (dut.u_load.rst_n low)", edge_count);
    end
    if (dut.u_result.rst_n !== 1'b1 && res_valid !== 1'b0) begin
      fail("res_valid high while the result logic is in reset (dut.u_result.rst_n low)", edge_count);
    end
    if (dut.u_host_regs.rst_n !== 1'b1 && dut.u_host_regs.perform !== 1'b0) begin
      fail("access performed while the register logic is in reset (dut.u_host_regs.rst_n low)", edge_count);
    end

    // pins, from the Core reset section
    if (logic_window) begin
      if (ld_ready !== 1'b0) fail("ld_ready sampled high from E4 through R3", edge_count);
      if (res_valid !== 1'b0) fail("res_valid sampled high from E4 through R3", edge_count);
      if (res_last !== 1'b0) fail("res_last sampled high from E4 through R3", edge_count);
      if (irq !== 1'b0) fail("irq sampled high from E4 through R3", edge_count);
    end
    if (port_window && dut.u_host_regs.perform !== 1'b0) begin
      fail("access performed from E3 through R2", edge_count);
    end
    if (edge_count[0]) begin
      if (axi_cycle_in_reset && (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0)) begin
        fail("AXI ready high in a cycle that began at an AXI edge from E3 through R2", edge_count);
      end
      axi_cycle_in_reset = port_window;
    end

    // transfers
    ld_taken = (ld_valid === 1'b1) && (ld_ready === 1'b1);
    res_taken = (res_valid === 1'b1) && (res_ready === 1'b1);
    if (ld_taken) ld_edges.push_back(edge_count);
    if (dut.u_host_regs.perform === 1'b1) perform_edges.push_back(edge_count);
    if (res_valid === 1'b1) last_res_valid = edge_count;
    if (res_taken) begin
      result_beats.push_back(res_data);
      result_lasts.push_back(res_last);
    end
    acknowledge_history[edge_count % 64] = dut.acknowledge;
    if (low_index == 3) begin
      e3_ld_taken = ld_taken;
      e3_res_valid = res_valid;
      e3_irq = irq;
    end
    if (edge_count[0]) begin
      aw_taken = s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready;
      ar_taken = s_axi_arvalid && s_axi_arready;
      b_taken = s_axi_bvalid && s_axi_bready;
      r_taken = s_axi_rvalid && s_axi_rready;
      sampled_resp = s_axi_bvalid ? s_axi_bresp : s_axi_rresp;
      sampled_rdata = s_axi_rdata;
    end
  end

  // WATCHDOG
  initial begin
    repeat (RUN_LIMIT) @(posedge clk);
    #(DRIVE_PS);
    fail("watchdog: the run did not finish", edge_count);
    report();
  end

  // STEPS
  task automatic clk_step();
    @(posedge clk);
    #(DRIVE_PS);
  endtask

  task automatic axi_step();
    @(posedge s_axi_aclk);
    #(DRIVE_PS);
  endtask

  // returns one drive step after clk edge `number`, which must lie ahead
  task automatic wait_edge(input longint number);
    if (number <= edge_count) begin
      fail($sformatf("bench schedule missed clk edge %0d", number), edge_count);
    end
    while (edge_count < number) @(posedge clk);
    #(DRIVE_PS);
  endtask

  // rst_n sampled low at clk edges first .. first + length - 1
  task automatic core_reset(input longint first, input int length);
    wait_edge(first - 1);
    rst_n = 1'b0;
    wait_edge(first + length - 1);
    rst_n = 1'b1;
  endtask

  // first clk edge after `after` with the given phase
  function automatic longint next_edge(input longint after, input bit axi_phase);
    longint number;
    number = after + 1;
    if (number[0] != axi_phase) number++;
    return number;
  endfunction

  // LOAD SOURCE
  // Offers the queued beats back to back with ld_valid held high.
  logic [64:0] load_queue [$];              // {last, data}
  bit          load_drop;

  initial begin
    ld_valid = 1'b0;
    ld_data = 64'd0;
    ld_last = 1'b0;
    load_drop = 1'b0;
    forever begin
      clk_step();
      if (ld_taken) void'(load_queue.pop_front());
      if (load_drop) begin
        load_queue.delete();
        load_drop = 1'b0;
      end
      if (load_queue.size() != 0) begin
        {ld_last, ld_data} = load_queue[0];
        ld_valid = 1'b1;
      end else begin
        ld_valid = 1'b0;
      end
    end
  end

  // header, then N payload beats of `value` in both halves
  function automatic void queue_frame(input int n, input int m, input logic [31:0] value);
    int n2;
    int m2;
    int count;
    n2 = (n + 1) / 2;
    m2 = (m + 1) / 2;
    count = n * n2 + n2 + m2 * n + m2;
    load_queue.push_back({1'b0, 16'h51A0, 8'(n), 8'(m), 32'(count)});
    for (int k = 1; k <= count; k++) begin
      load_queue.push_back({k == count, value, value});
    end
  endfunction

  task automatic wait_load_done();
    int waited;
    waited = 0;
    while ((load_queue.size() != 0 || ld_valid) && waited < WAIT_LIMIT) begin
      clk_step();
      waited++;
    end
    if (waited >= WAIT_LIMIT) fail("load frame not taken", edge_count);
    repeat (10) clk_step();
  endtask

  // AXI MASTER
  typedef struct {
    longint      offered;                   // clk edge after which the valids rose
    longint      taken;                     // AXI edge of the address transfer
    longint      answered;                  // AXI edge of the response transfer
    logic [1:0]  resp;
    logic [31:0] rdata;
  } access_t;

  task automatic axi_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output access_t access);
    int waited;
    access.offered = edge_count;
    access.rdata = 32'd0;
    if (write) begin
      s_axi_awaddr = address;
      s_axi_wdata = data;
      s_axi_wstrb = 4'hF;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = 1'b1;
    end else begin
      s_axi_araddr = address;
      s_axi_arvalid = 1'b1;
    end

    waited = 0;
    do begin
      axi_step();
      waited++;
    end while (!(write ? aw_taken : ar_taken) && waited < WAIT_LIMIT);
    access.taken = edge_count;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;

    do begin
      axi_step();
      waited++;
    end while (!(write ? b_taken : r_taken) && waited < WAIT_LIMIT);
    access.answered = edge_count;
    access.resp = sampled_resp;
    if (!write) access.rdata = sampled_rdata;
    if (waited >= WAIT_LIMIT) fail($sformatf("AXI access to 0x%03h not answered", address), edge_count);
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    access_t access;
    axi_access(1'b1, address, data, access);
    if (access.resp !== OKAY) begin
      fail($sformatf("write of 0x%03h answered %0d", address, access.resp), access.answered);
    end
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    access_t access;
    axi_access(1'b0, address, 32'd0, access);
    if (access.resp !== OKAY) begin
      fail($sformatf("read of 0x%03h answered %0d", address, access.resp), access.answered);
    end
    data = access.rdata;
  endtask

  task automatic expect_reg(input logic [11:0] address, input logic [31:0] wanted, input string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== wanted) begin
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, address, value, wanted), edge_count);
    end
  endtask

  task automatic wait_loaded();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      reg_read(REG_STATUS, status);
      polls++;
    end while (!status[1] && polls < 200);
    if (!status[1]) fail("STATUS.LOADED not set after a correct frame", edge_count);
  endtask

  // SCENARIO 1: LOAD FRAME CUT BY THE RESET
  // A frame of n = 8 has 32 J0 beats at one beat per cycle, so the reset lands inside J0 with a
  // beat offered at E3. With `fresh` the source abandons the cut frame, otherwise it sends the rest
  // of it, which the load must take as a bad frame.
  task automatic load_case(input bit axi_phase, input int length, input bit fresh);
    longint first;
    longint release_edge;
    int     waited;
    bit     r4_taken;

    scenario = $sformatf("load, E1 %s edge, %0d-edge reset, %s", phase_name(axi_phase), length,
                         either(fresh, "fresh frame after it", "rest of the frame after it"));
    $display("case %s", scenario);
    ld_edges.delete();
    queue_frame(8, 0, ONE);
    waited = 0;
    while (ld_edges.size() < 8 && waited < WAIT_LIMIT) begin
      clk_step();
      waited++;
    end

    first = next_edge(edge_count + 1, axi_phase);
    core_reset(first, length);
    release_edge = first + length;
    if (!e3_ld_taken) fail("no load beat offered and taken at E3", first + 2);

    if (fresh) begin
      load_drop = 1'b1;
      wait_edge(release_edge + 1);
      queue_frame(3, 1, ONE);
    end

    // first beat after the reset
    wait_edge(release_edge + 3);
    r4_taken = 1'b0;
    foreach (ld_edges[i]) begin
      if (ld_edges[i] > first + 2 && ld_edges[i] < release_edge + 3) begin
        fail("load beat taken between E3 and R4", ld_edges[i]);
      end
      if (ld_edges[i] == release_edge + 3) r4_taken = 1'b1;
    end
    if (!r4_taken) fail("no load beat taken at R4 with ld_valid held high", release_edge + 3);

    wait_load_done();
    if (!fresh) begin
      expect_reg(REG_INT_STATUS, INT_FRAME_ERROR, "rest of the cut frame flagged as a bad frame");
      expect_reg(REG_STATUS, 32'd0, "nothing loaded by the rest of the cut frame");
      reg_write(REG_INT_STATUS, INT_ALL);
      queue_frame(3, 1, ONE);
      wait_load_done();
    end
    expect_reg(REG_STATUS, {1'b0, 7'd1, 2'b0, 6'd3, 16'd0} | STATUS_LOADED, "frame after the reset loaded");
    expect_reg(REG_INT_STATUS, 32'd0, "frame after the reset raises no frame error");
  endtask

  // SCENARIO 2: RESULT FRAME WAITING AT THE SINK
  // n = 1, m = 0 with J0 = 1 and a = 1: the header beat waits at res_valid with res_ready low.
  task automatic solve_start();
    queue_frame(1, 0, ONE);
    wait_load_done();
    wait_loaded();
    reg_write(REG_INT_STATUS, INT_ALL);
    reg_write(REG_INT_ENABLE, INT_ALL);
    reg_write(REG_CONTROL, 32'd1);
  endtask

  task automatic result_case(input bit axi_phase, input int length);
    longint first;
    longint release_edge;
    longint start_edge;
    int     waited;
    int     beats;
    bit     last_seen;

    scenario = $sformatf("result, E1 %s edge, %0d-edge reset", phase_name(axi_phase), length);
    $display("case %s", scenario);
    res_ready = 1'b0;
    solve_start();
    waited = 0;
    while (res_valid !== 1'b1 && waited < WAIT_LIMIT) begin
      clk_step();
      waited++;
    end
    if (res_valid !== 1'b1) fail("no result frame offered", edge_count);
    repeat (3) clk_step();

    first = next_edge(edge_count + 1, axi_phase);
    core_reset(first, length);
    release_edge = first + length;
    if (!e3_res_valid) fail("res_valid not high at E3", first + 2);
    if (!e3_irq) fail("irq not high at E3", first + 2);

    wait_edge(release_edge + 3);
    res_ready = 1'b1;
    repeat (30) clk_step();
    if (result_beats.size() != 0) fail("result beat taken across the reset", edge_count);
    if (irq !== 1'b0) fail("irq high after the reset without an event", edge_count);
    expect_reg(REG_STATUS, 32'd0, "STATUS after the reset");
    expect_reg(REG_INT_STATUS, 32'd0, "INT_STATUS after the reset");
    expect_reg(REG_INT_ENABLE, 32'd0, "INT_ENABLE after the reset");
    expect_reg(REG_SOLVE_COUNT, 32'd0, "SOLVE_COUNT after the reset");
    if (last_res_valid >= first + 3) fail("res_valid high after the reset without a solve", last_res_valid);

    // a solve after the reset sends a whole frame numbered 1
    solve_start();
    start_edge = edge_count;
    waited = 0;
    last_seen = 1'b0;
    while (!last_seen && waited < WAIT_LIMIT) begin
      clk_step();
      waited++;
      if (result_lasts.size() != 0) last_seen = result_lasts[result_lasts.size() - 1];
    end
    beats = result_beats.size();
    if (!last_seen) begin
      fail("no result frame after the reset", edge_count);
    end else if (result_beats[0][63:48] !== 16'h51A1 || result_beats[0][47:40] !== 8'd1 || result_beats[0][15:0] !== 16'd1) begin
      fail($sformatf("result header 0x%016h after the reset, expected code 0x51A1, n 1, solve 1", result_beats[0]), start_edge);
    end else if (beats != 2 + int'(result_beats[0][39:32])) begin
      fail($sformatf("result frame of %0d beats after the reset", beats), edge_count);
    end
    result_beats.delete();
    result_lasts.delete();
  endtask

  // SCENARIO 3: REGISTER ACCESS IN FLIGHT
  // The access is offered so that the idle slave samples it at AXI edge A0, and E1 = A0 + offset.
  // The offsets from -2 to 7 cover an access refused through the reset, one taken at the first AXI
  // edge that sees the reset, one not yet performed, one performed whose acknowledge is sampled at
  // that edge, and ones answered before it. The expected answer is judged from the edges the pins
  // show, by the rules of the Core reset section.
  int covered [2][5];                       // [read, write][class]
  int same_edge_acknowledged;

  task automatic access_case(input bit write, input int offset, input int length);
    longint      a0;
    longint      first;
    longint      seen;                      // first AXI edge that sees the core in reset
    longint      granted;                   // first AXI transfer edge after the reset
    longint      release_edge;
    longint      performed [$];
    access_t     access;
    access_t     follow;
    logic [31:0] tolerance;
    logic [31:0] wanted_tolerance;

    scenario = $sformatf("access, %s, E1 = A0 %s %0d (%s edge), %0d-edge reset", either(write, "write", "read"),
                         either(offset < 0, "-", "+"), offset < 0 ? -offset : offset, phase_name(longint'(offset) + 1), length);
    $display("case %s", scenario);
    a0 = axi_at_or_after(edge_count + 6);
    first = a0 + offset;
    release_edge = first + length;
    seen = axi_at_or_after(first + 2);
    granted = axi_at_or_after(release_edge + 2) + 2;
    perform_edges.delete();

    fork
      begin
        wait_edge(a0 - 2);
        axi_access(write, write ? REG_TOL_VIOLATION : REG_ID, TOL_WRITE, access);
      end
      core_reset(first, length);
    join
    performed = perform_edges;

    // answer
    wanted_tolerance = TOL_RESET;
    if (access.taken <= seen - 2 && access.answered <= seen) begin
      covered[write][0]++;
      if (access.resp !== OKAY) fail("access answered before the reset was seen is not OKAY", access.answered);
      if (performed.size() != 1 || performed[0] >= first + 2) fail("OKAY access not performed once before E3", access.answered);
      if (!write && access.rdata !== ID_VALUE) fail($sformatf("OKAY read returns 0x%08h", access.rdata), access.answered);
    end else if (access.taken <= seen - 2) begin
      if (performed.size() == 0) covered[write][1]++;
      else covered[write][2]++;
      if (performed.size() != 0 && acknowledge_history[seen % 64]) same_edge_acknowledged++;
      if (access.resp !== SLVERR) fail("access open when the slave first sees the reset is not SLVERR", access.answered);
      if (access.answered != seen + 2) fail("SLVERR not answered from the first AXI edge that sees the reset", access.answered);
      if (performed.size() > 1 || (performed.size() == 1 && performed[0] >= first + 2)) fail("open access performed at or after E3", access.answered);
      if (!write && access.rdata !== 32'd0) fail($sformatf("SLVERR read returns 0x%08h", access.rdata), access.answered);
    end else if (access.taken == seen) begin
      covered[write][3]++;
      if (access.resp !== SLVERR) fail("access taken at an AXI edge that sees the reset is not SLVERR", access.answered);
      if (access.answered != seen + 2) fail("access taken at an AXI edge that sees the reset not answered from it", access.answered);
      if (performed.size() != 0) fail("access taken at an AXI edge that sees the reset was performed", performed[0]);
      if (!write && access.rdata !== 32'd0) fail($sformatf("SLVERR read returns 0x%08h", access.rdata), access.answered);
    end else if (access.taken == granted) begin
      covered[write][4]++;
      wanted_tolerance = TOL_WRITE;
      if (access.resp !== OKAY) fail("access taken after the reset is not OKAY", access.answered);
      if (performed.size() != 1 || performed[0] <= release_edge + 2) fail("access taken after the reset not performed once after R3", access.answered);
      if (!write && access.rdata !== ID_VALUE) fail($sformatf("read after the reset returns 0x%08h", access.rdata), access.answered);
    end else begin
      fail($sformatf("access taken at clk edge %0d, between the first AXI edge that sees the reset (%0d) and the first grant after it (%0d)",
                     access.taken, seen, granted), access.taken);
    end
    foreach (performed[i]) begin
      if (performed[i] >= first + 2 && performed[i] <= granted) fail("access performed between E3 and the first transfer after the reset", performed[i]);
    end

    // first transfer after the reset, offered while the core is still in reset
    axi_access(1'b0, REG_ID, 32'd0, follow);
    if (follow.resp !== OKAY || follow.rdata !== ID_VALUE) fail("ID read after the reset not OKAY with the ID value", follow.answered);
    if (axi_at_or_after(follow.offered + 1) <= granted - 2 && follow.taken != granted) begin
      fail($sformatf("first read after the reset taken at clk edge %0d, not at the second AXI edge at or after R3 (%0d)",
                     follow.taken, granted), follow.taken);
    end

    // a write answered with SLVERR or performed before the reset leaves the reset value
    reg_read(REG_TOL_VIOLATION, tolerance);
    if (write && tolerance !== wanted_tolerance) begin
      fail($sformatf("TOL_VIOLATION reads 0x%08h after the reset, expected 0x%08h", tolerance, wanted_tolerance), edge_count);
    end
  endtask

  // REPORT
  string class_names [5] = '{"answered OKAY before the reset", "SLVERR, not performed", "SLVERR, performed before E3",
                             "taken at the first AXI edge in reset", "refused through the reset"};

  task automatic report();
    if (same_edge_acknowledged == 0) fail("no access had its acknowledge sampled at the first AXI edge in reset", edge_count);
    for (int kind = 0; kind < 2; kind++) begin
      for (int c = 0; c < 5; c++) begin
        if (covered[kind][c] == 0) fail($sformatf("no %s access %s", either(kind != 0, "write", "read"), class_names[c]), edge_count);
      end
    end
    if (failures == 0) begin
      $display("RESET PORTS PASS (%0d core resets, %0d clk edges)", resets, edge_count);
      $finish;
    end else begin
      $display("RESET PORTS FAIL: %s (%0d failed checks)", first_failure, failures);
      $fatal(1, "reset ports");
    end
  endtask

  // SEQUENCE
  initial begin
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = 12'd0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = 32'd0;
    s_axi_wstrb = 4'd0;
    s_axi_bready = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 12'd0;
    s_axi_rready = 1'b1;
    res_ready = 1'b0;
    same_edge_acknowledged = 0;
    foreach (covered[kind, c]) covered[kind][c] = 0;

    wait_edge(8);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    wait_edge(20);
    expect_reg(REG_ID, ID_VALUE, "ID after power-on");

    for (int phase = 1; phase >= 0; phase--) begin
      for (int fresh = 0; fresh < 2; fresh++) begin
        load_case(phase[0], MIN_RESET_EDGES, fresh[0]);
        load_case(phase[0], LONG_RESET_EDGES, fresh[0]);
      end
    end

    for (int phase = 1; phase >= 0; phase--) begin
      result_case(phase[0], MIN_RESET_EDGES);
      result_case(phase[0], LONG_RESET_EDGES);
    end

    for (int write = 0; write < 2; write++) begin
      for (int offset = -2; offset <= 7; offset++) begin
        access_case(write[0], offset, MIN_RESET_EDGES);
        access_case(write[0], offset, LONG_RESET_EDGES);
      end
    end

    scenario = "end";
    report();
  end

endmodule
