module smr_stream_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [15:0] ADDR_CTRL         = 16'h004;
  localparam logic [15:0] ADDR_STATUS       = 16'h008;
  localparam logic [15:0] ADDR_IRQ_STATUS   = 16'h00c;
  localparam logic [15:0] ADDR_IRQ_ENABLE   = 16'h010;
  localparam logic [15:0] ADDR_ERROR        = 16'h014;
  localparam logic [15:0] ADDR_DROPPED      = 16'h018;
  localparam logic [15:0] ADDR_SWEEP_POINTS = 16'h020;
  localparam logic [15:0] ADDR_POSE_DATA    = 16'h040;
  localparam logic [15:0] ADDR_POSE_WRITE   = 16'h060;
  localparam logic [15:0] ADDR_NEXT         = 16'h080;
  localparam logic [15:0] ADDR_SUM          = 16'h100;
  localparam logic [15:0] ADDR_MATCHED      = 16'h1d8;

  localparam logic [31:0] CTRL_START       = 32'h1;
  localparam logic [31:0] CTRL_RELEASE     = 32'h2;
  localparam logic [31:0] CTRL_TABLE_VALID = 32'h4;

  localparam int ST_MAP_CLEARING = 1;
  localparam int ST_MAP_BUSY     = 5;

  localparam int IRQ_ITER_DONE      = 0;
  localparam int IRQ_SWEEP_READY    = 1;
  localparam int IRQ_TABLE_RELEASED = 2;
  localparam int IRQ_MAP_READY      = 4;

  localparam logic [1:0] OKAY = 2'b00;

  localparam string CASE_DIR = "tests/cases/stream/";
  localparam int MAP_MAX = 1024;
  localparam int WORD_MAX = 2048;
  localparam int SWEEPS = 3;
  localparam int ITERATIONS = 9;
  localparam int SWEEP_POINTS = 256;

  // ports
  logic         clk;
  logic         axi_clk;
  logic         rst_n;
  logic         axi_rst_n;
  logic         pt_valid;
  logic [63:0]  pt_data;
  logic         pt_ready;
  logic         map_valid;
  logic [127:0] map_data;
  logic         map_ready;
  logic [15:0]  s_axi_awaddr;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [15:0]  s_axi_araddr;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic         irq;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  smr dut (
    .clk          (clk),
    .axi_clk      (axi_clk),
    .rst_n        (rst_n),
    .axi_rst_n    (axi_rst_n),
    .pt_valid     (pt_valid),
    .pt_data      (pt_data),
    .pt_ready     (pt_ready),
    .map_valid    (map_valid),
    .map_data     (map_data),
    .map_ready    (map_ready),
    .s_axi_awaddr (s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata  (s_axi_wdata),
    .s_axi_wstrb  (s_axi_wstrb),
    .s_axi_wvalid (s_axi_wvalid),
    .s_axi_wready (s_axi_wready),
    .s_axi_bresp  (s_axi_bresp),
    .s_axi_bvalid (s_axi_bvalid),
    .s_axi_bready (s_axi_bready),
    .s_axi_araddr (s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata  (s_axi_rdata),
    .s_axi_rresp  (s_axi_rresp),
    .s_axi_rvalid (s_axi_rvalid),
    .s_axi_rready (s_axi_rready),
    .irq          (irq),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  real         period_ns;
  int unsigned seed;
  int unsigned watchdog_cycles;
  int unsigned errors;
  int unsigned edge_n;
  logic [31:0] rng_state;

  // outputs sampled at the falling edge of clk
  logic        pt_ready_s;
  logic        map_ready_s;
  logic        irq_s;
  logic        awready_s;
  logic        wready_s;
  logic        arready_s;
  logic        bvalid_s;
  logic        rvalid_s;
  logic [1:0]  bresp_s;
  logic [1:0]  rresp_s;
  logic [31:0] rdata_s;

  // case data
  logic [31:0]  counts [0:15];
  logic [127:0] map_cmds [0:MAP_MAX-1];
  logic [255:0] pose_mem [0:SWEEPS*64-1];
  logic [63:0]  pt_words [0:WORD_MAX-1];
  logic [31:0]  iter_sweep [0:ITERATIONS-1];
  logic [31:0]  next_pose [0:ITERATIONS*12-1];
  logic [47:0]  expect_mem [0:ITERATIONS*28-1];
  int unsigned  n_map;
  int unsigned  n_words;
  int unsigned  sweep_first [SWEEPS];
  int unsigned  sweep_last [SWEEPS];

  // stream drivers
  int unsigned pt_next;
  int unsigned pt_end;
  bit          pt_run;
  int unsigned pt_gap_left;
  int unsigned pt_taken;
  int unsigned map_next;
  int unsigned map_end;

  bit          axi_busy;
  bit [4:0]    irq_seen;

  function automatic logic [31:0] rand32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic void finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  function automatic void err(input string message);
    errors++;
    $display("ERROR edge %0d (%0t): %s", edge_n, $time, message);
    if (errors >= 12) begin
      $display("too many errors, stopping");
      finish_bench();
    end
  endfunction

  function automatic void fatal(input string message);
    errors++;
    $display("ERROR edge %0d (%0t): %s", edge_n, $time, message);
    finish_bench();
  endfunction

  function automatic void note(input string message);
    $display("[%0d] %s", edge_n, message);
  endfunction

  // clocks, with the rising edges of axi_clk on rising edges of clk

  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    pt_valid = 1'b0;
    pt_data = '0;
    map_valid = 1'b0;
    map_data = '0;
    s_axi_awaddr = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_araddr = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    errors = 0;
    edge_n = 0;
    pt_next = 0;
    pt_end = 0;
    pt_run = 0;
    pt_gap_left = 0;
    pt_taken = 0;
    map_next = 0;
    map_end = 0;
    axi_busy = 0;
    irq_seen = '0;

    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("watchdog=%d", watchdog_cycles)) watchdog_cycles = 200000;
    rng_state = 32'h9e37_79b9 ^ (seed * 32'h0100_0193);
    if (rng_state == 0) rng_state = 32'h1;

    forever begin
      #(period_ns / 2.0);
      edge_n = edge_n + 1;
      clk = 1'b1;
      axi_clk = edge_n[0];
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  initial begin
    @(posedge clk);
    #(watchdog_cycles * period_ns);
    fatal($sformatf("watchdog: %0d cycles without a verdict", watchdog_cycles));
  end

  always @(negedge clk) begin
    pt_ready_s = pt_ready;
    map_ready_s = map_ready;
    irq_s = irq;
    awready_s = s_axi_awready;
    wready_s = s_axi_wready;
    arready_s = s_axi_arready;
    bvalid_s = s_axi_bvalid;
    rvalid_s = s_axi_rvalid;
    bresp_s = s_axi_bresp;
    rresp_s = s_axi_rresp;
    rdata_s = s_axi_rdata;
  end

  // inputs change a tenth of a cycle after the edge, so that no flop behind a clock gate sees them early
  task automatic drive_clk();
    @(posedge clk);
    #(period_ns * 0.1);
  endtask

  task automatic drive_axi();
    @(posedge axi_clk);
    #(period_ns * 0.1);
  endtask

  task automatic wait_cycles(input int unsigned n);
    repeat (n) @(posedge clk);
  endtask

  // point stream with random gaps
  initial begin
    forever begin
      drive_clk();
      if (pt_valid && pt_ready_s === 1'b1) begin
        pt_next++;
        pt_taken++;
        pt_gap_left = (rand32() % 4 == 0) ? rand32() % 7 : 0;
      end
      if (pt_valid && pt_ready_s !== 1'b1) begin
      end else if (pt_gap_left != 0) begin
        pt_gap_left--;
        pt_valid = 1'b0;
      end else if (pt_run && pt_next < pt_end) begin
        pt_valid = 1'b1;
        pt_data = pt_words[pt_next];
      end else begin
        pt_valid = 1'b0;
      end
    end
  end

  // map stream at full rate
  initial begin
    forever begin
      drive_clk();
      if (map_valid && map_ready_s === 1'b1) map_next++;
      if (map_valid && map_ready_s !== 1'b1) begin
      end else if (map_next < map_end) begin
        map_valid = 1'b1;
        map_data = map_cmds[map_next];
      end else begin
        map_valid = 1'b0;
      end
    end
  end

  task automatic start_sweep(input int s);
    pt_next = sweep_first[s];
    pt_end = sweep_last[s] + 1;
    pt_run = 1;
  endtask

  task automatic wait_points(input string what);
    int unsigned start;
    start = edge_n;
    while (pt_next < pt_end) begin
      @(posedge clk);
      if (edge_n - start > 40000) fatal($sformatf("point stream stalled at word %0d of %0d (%s)", pt_next, pt_end, what));
    end
    pt_run = 0;
  endtask

  // register port, one transaction at a time
  task automatic axi_acquire();
    while (axi_busy) @(posedge axi_clk);
    axi_busy = 1;
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
    int unsigned waited;
    axi_acquire();
    drive_axi();
    s_axi_awaddr = addr;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    waited = 0;
    do begin
      drive_axi();
      if (++waited > 4000) fatal($sformatf("write to %h not taken", addr));
    end while (!(awready_s === 1'b1 && wready_s === 1'b1));
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    waited = 0;
    do begin
      drive_axi();
      if (++waited > 4000) fatal($sformatf("no response to the write to %h", addr));
    end while (bvalid_s !== 1'b1);
    if (bresp_s !== OKAY) err($sformatf("write to %h answered %b, not OKAY", addr, bresp_s));
    s_axi_bready = 1'b0;
    axi_busy = 0;
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
    int unsigned waited;
    axi_acquire();
    drive_axi();
    s_axi_araddr = addr;
    s_axi_arvalid = 1'b1;
    waited = 0;
    do begin
      drive_axi();
      if (++waited > 4000) fatal($sformatf("read of %h not taken", addr));
    end while (arready_s !== 1'b1);
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    waited = 0;
    do begin
      drive_axi();
      if (++waited > 4000) fatal($sformatf("no response to the read of %h", addr));
    end while (rvalid_s !== 1'b1);
    if (rresp_s !== OKAY) err($sformatf("read of %h answered %b, not OKAY", addr, rresp_s));
    data = rdata_s;
    s_axi_rready = 1'b0;
    axi_busy = 0;
  endtask

  task automatic reg_expect(input logic [15:0] addr, input logic [31:0] value, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== value) err($sformatf("%s (%h) reads %h, expected %h", what, addr, data, value));
  endtask

  // interrupts, each bit taken from IRQ_STATUS and cleared there
  task automatic service_irq();
    logic [31:0] status;
    reg_read(ADDR_IRQ_STATUS, status);
    irq_seen = irq_seen | status[4:0];
    if (status[4:0] != 0) reg_write(ADDR_IRQ_STATUS, {27'h0, status[4:0]});
    for (int i = 0; i < 4 && irq_s === 1'b1; i++) @(posedge clk);
  endtask

  task automatic wait_irq(input int index, input int unsigned limit, input string what);
    int unsigned start;
    start = edge_n;
    while (!irq_seen[index]) begin
      if (irq_s === 1'b1) service_irq();
      else @(posedge clk);
      if (edge_n - start > limit) fatal($sformatf("%s not signalled within %0d cycles", what, limit));
    end
    irq_seen[index] = 0;
  endtask

  // case files
  task automatic load_case();
    int s;
    int unsigned first;
    for (int i = 0; i < 16; i++) counts[i] = 32'hdead_beef;
    $readmemh({CASE_DIR, "counts.hex"}, counts);
    n_map = counts[0];
    n_words = counts[2];
    if (counts[1] != SWEEPS || counts[3] != ITERATIONS || counts[8] != SWEEPS || n_map > MAP_MAX || n_words > WORD_MAX)
      fatal($sformatf("%scounts.hex is missing or does not hold %0d sweeps and %0d iterations", CASE_DIR, SWEEPS, ITERATIONS));
    map_cmds[n_map - 1] = 'x;
    pose_mem[SWEEPS * 64 - 1] = 'x;
    pt_words[n_words - 1] = 'x;
    iter_sweep[ITERATIONS - 1] = 'x;
    next_pose[ITERATIONS * 12 - 1] = 'x;
    expect_mem[ITERATIONS * 28 - 1] = 'x;
    $readmemh({CASE_DIR, "map.hex"}, map_cmds);
    $readmemh({CASE_DIR, "pose.hex"}, pose_mem);
    $readmemh({CASE_DIR, "points.hex"}, pt_words);
    $readmemh({CASE_DIR, "iter.hex"}, iter_sweep);
    $readmemh({CASE_DIR, "next_pose.hex"}, next_pose);
    $readmemh({CASE_DIR, "expect.hex"}, expect_mem);
    if ($isunknown({map_cmds[n_map - 1], pose_mem[SWEEPS * 64 - 1], pt_words[n_words - 1], iter_sweep[ITERATIONS - 1],
                    next_pose[ITERATIONS * 12 - 1], expect_mem[ITERATIONS * 28 - 1]}))
      fatal($sformatf("a file of %s is missing or short", CASE_DIR));
    s = 0;
    first = 0;
    for (int unsigned i = 0; i < n_words; i++) begin
      if (pt_words[i][63] && pt_words[i][62]) begin
        if (s < SWEEPS) begin
          sweep_first[s] = first;
          sweep_last[s] = i;
        end
        s++;
        first = i + 1;
      end
    end
    if (s != SWEEPS || first != n_words) fatal($sformatf("points.hex holds %0d sweeps ending at word %0d", s, first));
    for (int k = 0; k < ITERATIONS; k++)
      if (iter_sweep[k] != k / 4) fatal($sformatf("iteration %0d runs on sweep %0d, not %0d", k, iter_sweep[k], k / 4));
    note($sformatf("case %s: %0d map commands, %0d words in %0d sweeps, %0d iterations", CASE_DIR, n_map, n_words, SWEEPS, ITERATIONS));
  endtask

  task automatic load_table(input int t);
    logic [255:0] entry;
    for (int e = 0; e < 64; e++) begin
      entry = pose_mem[t * 64 + e];
      for (int w = 0; w < 8; w++) reg_write(ADDR_POSE_DATA + 16'(4 * w), entry[32 * w +: 32]);
      reg_write(ADDR_POSE_WRITE, e);
    end
  endtask

  // one iteration, checked bit-exactly against the model; returns the point words taken meanwhile
  task automatic run_iteration(input int k, output int unsigned taken);
    logic [31:0] lo;
    logic [31:0] hi;
    logic [31:0] matched;
    logic [47:0] want;
    int unsigned wrong;
    for (int j = 0; j < 12; j++) reg_write(ADDR_NEXT + 16'(4 * j), next_pose[12 * k + j]);
    irq_seen[IRQ_ITER_DONE] = 0;
    taken = pt_taken;
    reg_write(ADDR_CTRL, CTRL_START);
    wait_irq(IRQ_ITER_DONE, 40000, $sformatf("ITER_DONE of iteration %0d", k));
    taken = pt_taken - taken;
    wrong = 0;
    for (int j = 0; j < 27; j++) begin
      want = expect_mem[28 * k + j];
      reg_read(ADDR_SUM + 16'(8 * j), lo);
      reg_read(ADDR_SUM + 16'(8 * j + 4), hi);
      if (lo !== want[31:0] || hi !== {{16{want[47]}}, want[47:32]}) begin
        wrong++;
        err($sformatf("iteration %0d on sweep %0d: sum %0d reads %h_%h, expected %h", k, iter_sweep[k], j, hi, lo, want));
      end
    end
    reg_read(ADDR_MATCHED, matched);
    if (matched !== {21'h0, expect_mem[28 * k + 27][10:0]}) begin
      wrong++;
      err($sformatf("iteration %0d: MATCHED reads %0d, expected %0d", k, matched, expect_mem[28 * k + 27]));
    end
    if (wrong == 0) note($sformatf("iteration %0d on sweep %0d matches the model (%0d matched, %0d point words taken meanwhile)",
                                   k, iter_sweep[k], matched, taken));
  endtask

  // the next sweep goes into the other buffer while the iterations before and after it read this one
  task automatic iterate_beside(input int s);
    int unsigned taken;
    int unsigned overlap;
    run_iteration(4 * s, taken);
    start_sweep(s + 1);
    load_table(s + 1);
    reg_write(ADDR_CTRL, CTRL_TABLE_VALID);
    overlap = 0;
    for (int k = 4 * s + 1; k <= 4 * s + 2; k++) begin
      run_iteration(k, taken);
      overlap += taken;
    end
    if (overlap == 0) err($sformatf("sweep %0d took no word during the iterations on sweep %0d", s + 1, s));
    wait_points($sformatf("sweep %0d", s + 1));
    wait_irq(IRQ_TABLE_RELEASED, 20000, $sformatf("TABLE_RELEASED of sweep %0d", s + 1));
    run_iteration(4 * s + 3, taken);
    reg_write(ADDR_CTRL, CTRL_RELEASE);
    wait_irq(IRQ_SWEEP_READY, 20000, $sformatf("SWEEP_READY of sweep %0d", s + 1));
    reg_expect(ADDR_SWEEP_POINTS, SWEEP_POINTS, $sformatf("SWEEP_POINTS of sweep %0d", s + 1));
  endtask

  initial begin
    logic [31:0] status;
    int unsigned taken;
    @(posedge clk);
    note($sformatf("test stream, seed %0d, clk period %0.3f ns", seed, period_ns));
    load_case();

    wait_cycles(40);
    #(period_ns * 0.25);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    wait_cycles(8);
    reg_write(ADDR_IRQ_ENABLE, 32'h1f);
    wait_irq(IRQ_MAP_READY, 2000, "MAP_READY");

    // map and first sweep side by side
    map_next = 0;
    map_end = n_map;
    load_table(0);
    reg_write(ADDR_CTRL, CTRL_TABLE_VALID);
    start_sweep(0);
    wait_points("sweep 0");
    wait_irq(IRQ_TABLE_RELEASED, 20000, "TABLE_RELEASED of sweep 0");
    wait_irq(IRQ_SWEEP_READY, 20000, "SWEEP_READY of sweep 0");
    while (map_next < map_end) @(posedge clk);
    do reg_read(ADDR_STATUS, status); while (status[ST_MAP_BUSY] || status[ST_MAP_CLEARING]);
    reg_expect(ADDR_SWEEP_POINTS, SWEEP_POINTS, "SWEEP_POINTS of sweep 0");

    iterate_beside(0);
    iterate_beside(1);
    run_iteration(8, taken);

    reg_expect(ADDR_DROPPED, counts[4], "DROPPED_INSERTS");
    reg_expect(ADDR_ERROR, counts[5], "ERROR");
    wait_cycles(10);
    finish_bench();
  end

endmodule
