module smr_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [15:0] ADDR_ID           = 16'h000;
  localparam logic [15:0] ADDR_CTRL         = 16'h004;
  localparam logic [15:0] ADDR_STATUS       = 16'h008;
  localparam logic [15:0] ADDR_IRQ_STATUS   = 16'h00c;
  localparam logic [15:0] ADDR_IRQ_ENABLE   = 16'h010;
  localparam logic [15:0] ADDR_ERROR        = 16'h014;
  localparam logic [15:0] ADDR_DROPPED      = 16'h018;
  localparam logic [15:0] ADDR_DISCARDED    = 16'h01c;
  localparam logic [15:0] ADDR_SWEEP_POINTS = 16'h020;
  localparam logic [15:0] ADDR_FILL_POINTS  = 16'h024;
  localparam logic [15:0] ADDR_ITER_CYCLES  = 16'h028;
  localparam logic [15:0] ADDR_MATCH_GATE   = 16'h02c;
  localparam logic [15:0] ADDR_POSE_DATA    = 16'h040;
  localparam logic [15:0] ADDR_POSE_WRITE   = 16'h060;
  localparam logic [15:0] ADDR_NEXT         = 16'h080;
  localparam logic [15:0] ADDR_SUM          = 16'h100;
  localparam logic [15:0] ADDR_MATCHED      = 16'h1d8;

  localparam logic [31:0] ID_VALUE = 32'h534d_5202;

  localparam logic [31:0] CTRL_START       = 32'h1;
  localparam logic [31:0] CTRL_RELEASE     = 32'h2;
  localparam logic [31:0] CTRL_TABLE_VALID = 32'h4;

  localparam int ST_ITER_BUSY     = 0;
  localparam int ST_MAP_CLEARING  = 1;
  localparam int ST_TABLE_VALID   = 2;
  localparam int ST_BUFFER_HELD   = 3;
  localparam int ST_MAP_BUSY      = 5;
  localparam int ST_START_PENDING = 6;

  localparam int IRQ_ITER_DONE      = 0;
  localparam int IRQ_SWEEP_READY    = 1;
  localparam int IRQ_TABLE_RELEASED = 2;
  localparam int IRQ_MAP_READY      = 4;

  localparam int ERR_COMMAND_REJ    = 1;
  localparam int ERR_POSE_WRITE_REJ = 2;
  localparam logic [31:0] ERR_MODEL_MASK = 32'h79;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int MAP_MAX   = 16384;
  localparam int TABLE_MAX = 4;
  localparam int WORD_MAX  = 8192;
  localparam int ITER_MAX  = 16;
  localparam int SWEEP_MAX = 8;
  localparam int EXTRA_WORDS = 8;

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

  // run settings
  string       test_name;
  string       then_name;
  real         period_ns;
  real         half_ns;
  int unsigned seed;
  int unsigned watchdog_cycles;
  int unsigned errors;
  logic [31:0] rng_state;

  // reset tracking, updated at every rising edge of clk
  int unsigned edge_n;
  int unsigned core_low;
  int unsigned core_high;
  int unsigned axi_low;
  int unsigned axi_high;
  bit          core_in_reset;
  bit          axi_in_reset;
  bit          r_wait;
  bit          a_wait;
  bit          c_wait;
  bit          r_mark;
  int unsigned e2_edge;
  int unsigned r_edge;
  int unsigned x21_edge;
  int unsigned a_edge;
  int unsigned a2_edge;
  int unsigned ax2_edge;
  int unsigned core_resets;
  int unsigned axi_resets;
  int unsigned axi_falls;
  bit          hold_map;
  bit          hold_axi_core;
  bit          hold_axi_port;
  bit          hold_irq;
  bit          core_known;
  bit          axi_known;
  bit          irq_known;

  // outputs sampled at the falling edge of clk
  logic        pt_ready_s;
  logic        map_ready_s;
  logic        irq_s;
  logic        irq_prev;
  logic        awready_s;
  logic        wready_s;
  logic        arready_s;
  logic        bvalid_s;
  logic        rvalid_s;
  logic [1:0]  bresp_s;
  logic [1:0]  rresp_s;
  logic [31:0] rdata_s;
  logic        awready_prev;
  logic        arready_prev;

  // port-level models
  bit          tv_model;
  int unsigned end_marker_edge;
  int unsigned pt_last_edge;
  int unsigned pt_first_edge;
  int unsigned pt_words_taken;
  int unsigned map_words_taken;
  int unsigned map_first_edge;
  bit          iter_window;
  bit          map_suspect;
  int unsigned irq_rise_edge;

  // register slave monitor
  int          mon_open;
  bit          mon_resp_seen;
  bit          mon_must_slverr;
  int unsigned mon_age;
  logic [1:0]  mon_resp;
  logic [31:0] mon_rdata;
  int unsigned w_offer_edge;
  int unsigned r_offer_edge;
  bit          w_offered;
  bit          r_offered;
  int unsigned slverr_at_reset;
  int unsigned cut_transactions;

  // bench-side AXI state
  bit          axi_busy;
  bit          req_valid;
  bit          req_done;
  bit          req_write;
  bit          req_cut;
  logic [15:0] req_addr;
  logic [31:0] req_data;
  logic [3:0]  req_strb;
  logic [1:0]  req_resp;
  logic [31:0] req_rdata;
  int unsigned req_accept;
  bit          axi_random;
  bit          irq_servicing;
  logic [4:0]  irq_enable_model;
  bit [4:0]    irq_seen;
  int unsigned irq_seen_edge [5];
  logic [31:0] error_bench;

  // case data
  string        case_name;
  logic [31:0]  counts [0:15];
  logic [127:0] map_cmds [0:MAP_MAX-1];
  logic [255:0] pose_mem [0:TABLE_MAX*64-1];
  logic [63:0]  pt_words [0:WORD_MAX+EXTRA_WORDS-1];
  logic [31:0]  iter_sweep [0:ITER_MAX-1];
  logic [31:0]  next_pose [0:ITER_MAX*12-1];
  logic [47:0]  expect_mem [0:ITER_MAX*28-1];
  logic [31:0]  iter_bound [0:ITER_MAX-1];
  logic [31:0]  iter_gate [0:ITER_MAX-1];
  bit           bounded;
  int unsigned  n_map;
  int unsigned  n_tables;
  int unsigned  n_words;
  int unsigned  n_iter;
  int unsigned  n_sweeps;
  int unsigned  sweep_first [SWEEP_MAX];
  int unsigned  sweep_last [SWEEP_MAX];
  int unsigned  sweep_points [SWEEP_MAX];

  // stream driver state
  int unsigned pt_next;
  int unsigned pt_end;
  bit          pt_run;
  bit          pt_flush;
  int          pt_mode;
  int unsigned pt_gap;
  int unsigned pt_gap_left;
  int unsigned map_next;
  int unsigned map_end;
  bit          map_run;
  bit          map_flush;
  int          map_mode;
  int unsigned map_gap_left;
  logic [127:0] map_spare;
  bit          map_use_spare;

  int unsigned max_iter_cycles;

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

  // clocks and reset tracking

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

    edge_n = 0;
    core_low = 0;
    core_high = 0;
    axi_low = 0;
    axi_high = 0;
    core_in_reset = 0;
    axi_in_reset = 0;
    r_wait = 0;
    a_wait = 0;
    c_wait = 0;
    r_mark = 0;
    e2_edge = 0;
    r_edge = 0;
    x21_edge = 0;
    a_edge = 0;
    a2_edge = 0;
    ax2_edge = 0;
    core_resets = 0;
    axi_resets = 0;
    axi_falls = 0;
    hold_map = 0;
    hold_axi_core = 0;
    hold_axi_port = 0;
    hold_irq = 0;
    core_known = 0;
    axi_known = 0;
    irq_known = 0;
    pt_ready_s = 1'b0;
    map_ready_s = 1'b0;
    irq_s = 1'b0;
    irq_prev = 1'b0;
    awready_s = 1'b0;
    wready_s = 1'b0;
    arready_s = 1'b0;
    bvalid_s = 1'b0;
    rvalid_s = 1'b0;
    bresp_s = '0;
    rresp_s = '0;
    rdata_s = '0;
    awready_prev = 1'b0;
    arready_prev = 1'b0;
    tv_model = 0;
    end_marker_edge = 0;
    pt_last_edge = 0;
    pt_first_edge = 0;
    pt_words_taken = 0;
    map_words_taken = 0;
    map_first_edge = 0;
    iter_window = 0;
    map_suspect = 0;
    irq_rise_edge = 0;
    mon_open = 0;
    mon_resp_seen = 0;
    mon_must_slverr = 0;
    mon_age = 0;
    mon_resp = '0;
    mon_rdata = '0;
    w_offer_edge = 0;
    r_offer_edge = 0;
    w_offered = 0;
    r_offered = 0;
    slverr_at_reset = 0;
    cut_transactions = 0;
    axi_busy = 0;
    axi_random = 0;
    irq_servicing = 0;
    irq_enable_model = '0;
    irq_seen = '0;
    for (int b = 0; b < 5; b++) irq_seen_edge[b] = 0;
    error_bench = '0;
    pt_next = 0;
    pt_end = 0;
    pt_run = 0;
    pt_flush = 0;
    pt_mode = 0;
    pt_gap = 1;
    pt_gap_left = 0;
    map_next = 0;
    map_end = 0;
    map_run = 0;
    map_flush = 0;
    map_mode = 0;
    map_gap_left = 0;
    map_spare = '0;
    map_use_spare = 0;
    max_iter_cycles = 0;
    errors = 0;
    n_map = 0;
    n_tables = 0;
    n_words = 0;
    n_iter = 0;
    n_sweeps = 0;
    bounded = 0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("watchdog=%d", watchdog_cycles)) watchdog_cycles = 400000;
    rng_state = 32'h9e37_79b9 ^ (seed * 32'h0100_0193);
    if (rng_state == 0) rng_state = 32'h1;
    half_ns = period_ns / 2.0;

    forever begin
      #(half_ns);
      edge_n = edge_n + 1;
      track_resets();
      clk = 1'b1;
      axi_clk = edge_n[0];
      #(half_ns);
      clk = 1'b0;
    end
  end

  function automatic void track_resets();
    bit axi_edge;
    axi_edge = edge_n[0];

    if (!rst_n) begin
      core_low++;
      core_high = 0;
    end else begin
      core_high++;
      core_low = 0;
    end

    // stream readies are low from E2
    if (core_low == 2) begin
      e2_edge = edge_n;
      core_in_reset = 1;
      core_known = 1;
      core_resets++;
      hold_map = 1;
      tv_model = 0;
      iter_window = 0;
      r_wait = 1;
    end
    if (r_wait && axi_edge && edge_n > e2_edge) begin
      r_edge = edge_n;
      r_wait = 0;
      hold_axi_core = 1;
      r_mark = 1;
      c_wait = 1;
    end
    if (c_wait && edge_n == r_edge + 2) begin
      c_wait = 0;
      hold_irq = 1;
      irq_known = 1;
      irq_enable_model = '0;
    end

    // the core leaves reset at X2 + 1 and then clears the map for 256 cycles
    if (core_high == 3 && core_in_reset) begin
      core_in_reset = 0;
      x21_edge = edge_n;
      a_wait = 1;
    end
    if (a_wait && axi_edge && edge_n > x21_edge) begin
      a_edge = edge_n;
      a_wait = 0;
      hold_axi_core = 0;
    end
    if (hold_map && !core_in_reset && !a_wait && edge_n >= x21_edge + 250) hold_map = 0;

    if (axi_edge) begin
      if (!axi_rst_n) begin
        axi_low++;
        axi_high = 0;
      end else begin
        axi_high++;
        axi_low = 0;
      end
      if (axi_low == 2) begin
        axi_in_reset = 1;
        axi_known = 1;
        axi_resets++;
        a2_edge = edge_n;
        hold_axi_port = 1;
      end
      if (axi_high == 2 && axi_in_reset) begin
        axi_in_reset = 0;
        ax2_edge = edge_n;
        hold_axi_port = 0;
      end
    end
  endfunction

  always @(negedge axi_rst_n) axi_falls++;

  // watchdog

  initial begin
    @(posedge clk);
    #(watchdog_cycles * period_ns);
    fatal($sformatf("watchdog: %0d cycles without a verdict", watchdog_cycles));
  end

  // sampling and port checks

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
    check_ports();
    if (!axi_clk) check_axi();
    irq_prev = irq_s;
  end

  function automatic void check_ports();
    if (core_known && $isunknown({pt_ready_s, map_ready_s}))
      err($sformatf("stream ready unknown: pt_ready %b map_ready %b", pt_ready_s, map_ready_s));
    if (irq_known && $isunknown(irq_s)) err("irq unknown");
    if (!axi_rst_n && (bvalid_s !== 1'b0 || rvalid_s !== 1'b0))
      err($sformatf("bvalid %b rvalid %b while axi_rst_n is low", bvalid_s, rvalid_s));

    if (core_in_reset && pt_ready_s !== 1'b0) err("pt_ready high after E2 of a core reset");
    if (hold_map && map_ready_s !== 1'b0) err("map_ready high during core reset or the map clear");
    if (hold_irq && irq_s !== 1'b0) err("irq high after a core reset before IRQ_ENABLE was written");
    if (!tv_model && pt_ready_s === 1'b1 && edge_n > end_marker_edge + 4)
      err("pt_ready high while TABLE_VALID is 0");

    // point word taken at the next edge
    if (pt_valid && pt_ready_s === 1'b1) begin
      if (!tv_model) err($sformatf("point word %h taken while TABLE_VALID is 0", pt_data));
      if (pt_last_edge == edge_n) err("point words taken on two consecutive edges");
      pt_last_edge = edge_n + 1;
      if (pt_first_edge == 0) pt_first_edge = edge_n + 1;
      pt_words_taken++;
      if (pt_data[63] && pt_data[62]) begin
        tv_model = 0;
        end_marker_edge = edge_n + 1;
      end
    end

    // map commands must wait while an iteration runs or waits to start
    if (map_suspect && irq_s !== 1'b1) err("map command taken during an iteration");
    map_suspect = 0;
    if (irq_s === 1'b1 && irq_prev !== 1'b1) begin
      irq_rise_edge = edge_n;
      iter_window = 0;
    end
    if (map_valid && map_ready_s === 1'b1) begin
      map_words_taken++;
      if (map_first_edge == 0) map_first_edge = edge_n + 1;
      if (iter_window) map_suspect = 1;
    end
  endfunction

  function automatic void check_axi();
    bit write_taken;
    if (axi_known && $isunknown({awready_s, wready_s, arready_s, bvalid_s, rvalid_s}))
      err($sformatf("AXI handshake output unknown: aw %b w %b ar %b b %b r %b",
                    awready_s, wready_s, arready_s, bvalid_s, rvalid_s));
    if (awready_s !== wready_s) err($sformatf("awready %b and wready %b differ", awready_s, wready_s));
    if ((hold_axi_core || hold_axi_port) && (awready_s === 1'b1 || arready_s === 1'b1))
      err($sformatf("AXI ready high during reset (core hold %0d, port hold %0d)", hold_axi_core, hold_axi_port));
    if (awready_s === 1'b1 && awready_prev === 1'b1) err("awready high for two cycles");
    if (arready_s === 1'b1 && arready_prev === 1'b1) err("arready high for two cycles");
    awready_prev = awready_s;
    arready_prev = arready_s;

    if (!axi_rst_n || axi_in_reset) begin
      if (mon_open != 0) cut_transactions++;
      mon_open = 0;
    end

    if (r_mark) begin
      r_mark = 0;
      if (mon_open != 0 && !mon_resp_seen) begin
        mon_must_slverr = 1;
        note("register transaction open as the core enters reset");
      end
    end

    // responses
    if (mon_open == 1) begin
      if (rvalid_s === 1'b1) err("rvalid while a write is open");
      if (bvalid_s === 1'b1) begin
        if (!mon_resp_seen) begin
          mon_resp_seen = 1;
          mon_resp = bresp_s;
          if (mon_must_slverr) begin
            if (bresp_s !== SLVERR) err($sformatf("write cut by a core reset answered %b, not SLVERR", bresp_s));
            else slverr_at_reset++;
          end
        end else if (bresp_s !== mon_resp) err("bresp changed while bvalid was high");
        if (s_axi_bready) mon_open = 0;
      end else if (mon_resp_seen) err("bvalid fell before bready");
    end else if (mon_open == 2) begin
      if (bvalid_s === 1'b1) err("bvalid while a read is open");
      if (rvalid_s === 1'b1) begin
        if (!mon_resp_seen) begin
          mon_resp_seen = 1;
          mon_resp = rresp_s;
          mon_rdata = rdata_s;
          if ($isunknown(rresp_s) || (rresp_s === OKAY && $isunknown(rdata_s)))
            err($sformatf("read response unknown: rresp %b rdata %h", rresp_s, rdata_s));
          if (mon_must_slverr) begin
            if (rresp_s !== SLVERR) err($sformatf("read cut by a core reset answered %b, not SLVERR", rresp_s));
            else slverr_at_reset++;
          end
        end else if (rresp_s !== mon_resp || rdata_s !== mon_rdata) err("read response changed while rvalid was high");
        if (s_axi_rready) mon_open = 0;
      end else if (mon_resp_seen) err("rvalid fell before rready");
    end else if (bvalid_s === 1'b1 || rvalid_s === 1'b1) begin
      err($sformatf("response with no open transaction (bvalid %b rvalid %b)", bvalid_s, rvalid_s));
    end
    if (mon_open != 0 && !mon_resp_seen) begin
      mon_age++;
      if (mon_age > 12) begin
        err("no response within 12 cycles of axi_clk");
        mon_age = 0;
      end
    end

    // acceptance at the next edge
    write_taken = 0;
    if (s_axi_awvalid && awready_s === 1'b1 && !s_axi_wvalid) err("write address taken without its data");
    if (s_axi_wvalid && wready_s === 1'b1 && !s_axi_awvalid) err("write data taken without its address");
    if (s_axi_awvalid && s_axi_wvalid && awready_s === 1'b1) begin
      write_taken = 1;
      if (mon_open != 0) err("write taken while another transaction is open");
      if (!axi_rst_n || axi_in_reset) begin
        cut_transactions++;
        mon_open = 0;
      end else begin
        mon_open = 1;
        mon_resp_seen = 0;
        mon_must_slverr = 0;
        mon_age = 0;
        model_write(s_axi_awaddr, s_axi_wdata, s_axi_wstrb);
      end
    end
    if (s_axi_arvalid && arready_s === 1'b1) begin
      if (write_taken) err("write and read taken at the same edge");
      else begin
        if (mon_open != 0) err("read taken while another transaction is open");
        if (w_offered && w_offer_edge <= r_offer_edge) err("read taken ahead of a write offered no later");
        if (!axi_rst_n || axi_in_reset) begin
          cut_transactions++;
          mon_open = 0;
        end else begin
          mon_open = 2;
          mon_resp_seen = 0;
          mon_must_slverr = 0;
          mon_age = 0;
        end
      end
    end
  endfunction

  function automatic void model_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb);
    if (strb != 4'hf) return;
    if (addr == ADDR_CTRL && data[2]) tv_model = 1;
    if (addr == ADDR_IRQ_ENABLE) begin
      irq_enable_model = data[4:0];
      hold_irq = 0;
    end
  endfunction

  // stream drivers

  function automatic int unsigned next_gap(input int mode, input int unsigned gap);
    case (mode)
      1: return (gap > 0) ? gap - 1 : 0;
      2: return (rand32() % 4 == 0) ? rand32() % 7 : 0;
      default: return 0;
    endcase
  endfunction

  initial begin
    forever begin
      drive_clk();
      if (pt_valid && pt_ready_s === 1'b1) begin
        pt_next++;
        pt_gap_left = next_gap(pt_mode, pt_gap);
      end
      if (pt_flush) begin
        pt_valid = 1'b0;
        pt_flush = 0;
        pt_gap_left = 0;
      end else if (pt_valid && pt_ready_s !== 1'b1) begin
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

  initial begin
    forever begin
      drive_clk();
      if (map_valid && map_ready_s === 1'b1) begin
        if (map_use_spare) map_use_spare = 0;
        else map_next++;
        map_gap_left = next_gap(map_mode, 1);
      end
      if (map_flush) begin
        map_valid = 1'b0;
        map_flush = 0;
        map_gap_left = 0;
      end else if (map_valid && map_ready_s !== 1'b1) begin
      end else if (map_gap_left != 0) begin
        map_gap_left--;
        map_valid = 1'b0;
      end else if (map_use_spare) begin
        map_valid = 1'b1;
        map_data = map_spare;
      end else if (map_run && map_next < map_end) begin
        map_valid = 1'b1;
        map_data = map_cmds[map_next];
      end else begin
        map_valid = 1'b0;
      end
    end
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

  task automatic start_points(input int unsigned first, input int unsigned last, input int mode, input int unsigned gap);
    pt_mode = mode;
    pt_gap = gap;
    pt_next = first;
    pt_end = last + 1;
    pt_run = 1;
  endtask

  task automatic start_sweep(input int s, input int mode, input int unsigned gap);
    start_points(sweep_first[s], sweep_last[s], mode, gap);
  endtask

  task automatic wait_points(input int unsigned limit, input string what);
    int unsigned start;
    start = edge_n;
    while (pt_next < pt_end) begin
      @(posedge clk);
      if (edge_n - start > limit) fatal($sformatf("point stream stalled at word %0d of %0d (%s)", pt_next, pt_end, what));
    end
    pt_run = 0;
  endtask

  task automatic start_map(input int unsigned first, input int unsigned last, input int mode);
    map_mode = mode;
    map_next = first;
    map_end = last + 1;
    map_run = 1;
  endtask

  task automatic wait_map(input int unsigned limit, input string what);
    int unsigned start;
    start = edge_n;
    while (map_next < map_end) begin
      @(posedge clk);
      if (edge_n - start > limit) fatal($sformatf("map stream stalled at command %0d of %0d (%s)", map_next, map_end, what));
    end
    map_run = 0;
  endtask

  // register port

  task automatic axi_acquire();
    while (axi_busy) @(posedge axi_clk);
    axi_busy = 1;
  endtask

  function automatic logic pick_ready();
    if (!axi_random) return 1'b1;
    return (rand32() % 3) != 0;
  endfunction

  // one master process runs every register transaction, so callers stay small
  task automatic axi_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           output logic [1:0] resp, output int unsigned accept_edge, output bit cut);
    axi_acquire();
    req_write = 1;
    req_addr = addr;
    req_data = data;
    req_strb = strb;
    req_done = 0;
    req_valid = 1;
    wait (req_done);
    resp = req_resp;
    accept_edge = req_accept;
    cut = req_cut;
    axi_busy = 0;
  endtask

  task automatic axi_read(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp,
                          output int unsigned accept_edge, output bit cut);
    axi_acquire();
    req_write = 0;
    req_addr = addr;
    req_done = 0;
    req_valid = 1;
    wait (req_done);
    data = req_rdata;
    resp = req_resp;
    accept_edge = req_accept;
    cut = req_cut;
    axi_busy = 0;
  endtask

  initial begin
    int unsigned waited;
    int unsigned falls;
    logic [31:0] payload_state;
    payload_state = 32'h2545_f491;
    req_valid = 0;
    req_done = 0;
    @(posedge clk);
    forever begin
      wait (req_valid);
      req_valid = 0;
      falls = axi_falls;
      req_cut = 0;
      req_resp = 2'bxx;
      req_rdata = 'x;
      req_accept = 0;
      waited = 0;
      drive_axi();
      if (axi_random) repeat (rand32() % 3) drive_axi();
      if (req_write) begin
        s_axi_awaddr = req_addr;
        s_axi_wdata = req_data;
        s_axi_wstrb = req_strb;
        s_axi_awvalid = 1'b1;
        s_axi_wvalid = 1'b1;
        w_offer_edge = edge_n;
        w_offered = 1;
      end else begin
        s_axi_araddr = req_addr;
        s_axi_arvalid = 1'b1;
        r_offer_edge = edge_n;
        r_offered = 1;
      end
      forever begin
        drive_axi();
        if (axi_falls != falls) begin
          req_cut = 1;
          break;
        end
        if (req_write ? (awready_s === 1'b1 && wready_s === 1'b1) : (arready_s === 1'b1)) begin
          req_accept = edge_n;
          break;
        end
        waited++;
        if (waited > 4000) fatal($sformatf("transaction at %h not taken", req_addr));
      end
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_arvalid = 1'b0;
      // an AXI payload counts only with its valid, so it changes as soon as the handshake ends
      payload_state = payload_state * 32'd1664525 + 32'd1013904223;
      s_axi_awaddr = payload_state[31:16];
      s_axi_araddr = payload_state[15:0];
      s_axi_wdata = ~payload_state;
      s_axi_wstrb = payload_state[7:4];
      w_offered = 0;
      r_offered = 0;
      if (!req_cut) begin
        waited = 0;
        if (req_write) s_axi_bready = pick_ready();
        else s_axi_rready = pick_ready();
        forever begin
          drive_axi();
          if (axi_falls != falls) begin
            req_cut = 1;
            break;
          end
          if (req_write && bvalid_s === 1'b1 && s_axi_bready) begin
            req_resp = bresp_s;
            break;
          end
          if (!req_write && rvalid_s === 1'b1 && s_axi_rready) begin
            req_resp = rresp_s;
            req_rdata = rdata_s;
            break;
          end
          if (req_write) s_axi_bready = pick_ready();
          else s_axi_rready = pick_ready();
          waited++;
          if (waited > 4000) fatal($sformatf("no response at %h", req_addr));
        end
        s_axi_bready = 1'b0;
        s_axi_rready = 1'b0;
      end
      req_done = 1;
    end
  end

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
    logic [1:0] resp;
    int unsigned accept_edge;
    bit cut;
    axi_write(addr, data, 4'hf, resp, accept_edge, cut);
    if (cut) err($sformatf("write to %h cut by a reset", addr));
    else if (resp !== OKAY) err($sformatf("write to %h answered %b, not OKAY", addr, resp));
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    int unsigned accept_edge;
    bit cut;
    axi_read(addr, data, resp, accept_edge, cut);
    if (cut) err($sformatf("read of %h cut by a reset", addr));
    else if (resp !== OKAY) err($sformatf("read of %h answered %b, not OKAY", addr, resp));
  endtask

  task automatic reg_expect(input logic [15:0] addr, input logic [31:0] value, input logic [31:0] mask, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (value & mask))
      err($sformatf("%s (%h) reads %h, expected %h under mask %h", what, addr, data, value, mask));
  endtask

  task automatic write_expect(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                              input logic [1:0] expected, input string what);
    logic [1:0] resp;
    int unsigned accept_edge;
    bit cut;
    axi_write(addr, data, strb, resp, accept_edge, cut);
    if (cut) err($sformatf("%s: write cut by a reset", what));
    else if (resp !== expected) err($sformatf("%s: write to %h strobe %b answered %b, expected %b", what, addr, strb, resp, expected));
  endtask

  task automatic read_expect_resp(input logic [15:0] addr, input logic [1:0] expected, input string what);
    logic [31:0] data;
    logic [1:0] resp;
    int unsigned accept_edge;
    bit cut;
    axi_read(addr, data, resp, accept_edge, cut);
    if (cut) err($sformatf("%s: read cut by a reset", what));
    else begin
      if (resp !== expected) err($sformatf("%s: read of %h answered %b, expected %b", what, addr, resp, expected));
      if (expected == SLVERR && data !== 32'h0) err($sformatf("%s: refused read of %h returned %h, not 0", what, addr, data));
    end
  endtask

  // interrupts

  task automatic service_irq();
    logic [31:0] status;
    int unsigned rise;
    irq_servicing = 1;
    rise = irq_rise_edge;
    reg_read(ADDR_IRQ_STATUS, status);
    if (status[31:5] != 0) err($sformatf("IRQ_STATUS reads %h, bits above 4 set", status));
    for (int b = 0; b < 5; b++) begin
      if (status[b] && !irq_seen[b]) begin
        irq_seen[b] = 1;
        irq_seen_edge[b] = rise;
      end
    end
    if (status[4:0] != 0) reg_write(ADDR_IRQ_STATUS, {27'h0, status[4:0]});
    for (int i = 0; i < 4 && irq_s === 1'b1; i++) @(posedge clk);
    irq_servicing = 0;
  endtask

  task automatic wait_irq(input int index, input int unsigned limit, input string what);
    int unsigned start;
    start = edge_n;
    while (!irq_seen[index]) begin
      if (irq_s === 1'b1 && !irq_servicing) service_irq();
      else @(posedge clk);
      if (edge_n - start > limit) fatal($sformatf("%s not signalled within %0d cycles", what, limit));
    end
    irq_seen[index] = 0;
  endtask

  task automatic settle_irq();
    int unsigned quiet;
    quiet = 0;
    while (quiet < 3) begin
      if (irq_s === 1'b1 && !irq_servicing) begin
        service_irq();
        quiet = 0;
      end else begin
        @(posedge clk);
        if (irq_s !== 1'b1) quiet++;
        else quiet = 0;
      end
    end
  endtask

  // case files

  function automatic logic [10:0] voxel_of(input logic [19:0] c);
    return c[19:9];
  endfunction

  function automatic logic [7:0] home_row(input logic [10:0] kx, input logic [10:0] ky, input logic [10:0] kz);
    logic [7:0] row;
    row[7] = kx[8] ^ ky[1] ^ kz[3] ^ kx[10];
    row[6] = kx[7] ^ ky[2] ^ kz[2] ^ kx[9];
    row[5] = kx[6] ^ ky[3] ^ kz[1] ^ ky[10];
    row[4] = kx[5] ^ ky[4] ^ kz[0] ^ ky[9] ^ kz[10];
    row[3] = kx[4] ^ ky[5] ^ kz[0] ^ kz[7] ^ kz[9];
    row[2] = kx[3] ^ ky[6] ^ kz[1] ^ kz[6] ^ kz[8];
    row[1] = kx[2] ^ ky[7] ^ kz[2] ^ kz[5];
    row[0] = kx[1] ^ ky[8] ^ kz[3] ^ kz[4];
    return row;
  endfunction

  task automatic load_case(input string name);
    string dir;
    int unsigned first;
    int unsigned points;
    int unsigned discarded;
    case_name = name;
    dir = {"tests/cases/", name, "/"};
    for (int i = 0; i < 16; i++) counts[i] = 32'hdead_beef;
    $readmemh({dir, "counts.hex"}, counts);
    for (int i = 0; i < 9; i++)
      if (counts[i] === 32'hdead_beef || $isunknown(counts[i])) fatal($sformatf("%scounts.hex is missing or short", dir));
    n_map = counts[0];
    n_tables = counts[1];
    n_words = counts[2];
    n_iter = counts[3];
    n_sweeps = counts[8];
    if (n_map > MAP_MAX || n_tables > TABLE_MAX || n_words > WORD_MAX || n_iter > ITER_MAX || n_sweeps > SWEEP_MAX
        || n_sweeps == 0 || n_tables < n_sweeps)
      fatal($sformatf("case %s is larger than the bench holds or inconsistent", name));

    if (n_map != 0) begin
      map_cmds[n_map - 1] = {4{32'hdead_beef}};
      $readmemh({dir, "map.hex"}, map_cmds);
      if ($isunknown(map_cmds[n_map - 1]) || map_cmds[n_map - 1] === {4{32'hdead_beef}}) fatal($sformatf("%smap.hex is missing or short", dir));
    end
    pose_mem[n_tables * 64 - 1] = {8{32'hdead_beef}};
    $readmemh({dir, "pose.hex"}, pose_mem);
    if ($isunknown(pose_mem[n_tables * 64 - 1]) || pose_mem[n_tables * 64 - 1] === {8{32'hdead_beef}}) fatal($sformatf("%spose.hex is missing or short", dir));
    pt_words[n_words - 1] = {2{32'hdead_beef}};
    $readmemh({dir, "points.hex"}, pt_words);
    if ($isunknown(pt_words[n_words - 1]) || pt_words[n_words - 1] === {2{32'hdead_beef}}) fatal($sformatf("%spoints.hex is missing or short", dir));
    if (n_iter != 0) begin
      iter_sweep[n_iter - 1] = 32'hdead_beef;
      next_pose[n_iter * 12 - 1] = 32'hdead_beef;
      expect_mem[n_iter * 28 - 1] = 48'hdead_beef_dead;
      $readmemh({dir, "iter.hex"}, iter_sweep);
      $readmemh({dir, "next_pose.hex"}, next_pose);
      $readmemh({dir, "expect.hex"}, expect_mem);
      if (iter_sweep[n_iter - 1] === 32'hdead_beef || next_pose[n_iter * 12 - 1] === 32'hdead_beef
          || expect_mem[n_iter * 28 - 1] === 48'hdead_beef_dead || $isunknown(expect_mem[n_iter * 28 - 1]))
        fatal($sformatf("%s: iter.hex, next_pose.hex or expect.hex is missing or short", dir));
    end

    // sweeps end at their sweep-end markers
    first = 0;
    discarded = 0;
    for (int s = 0; s < SWEEP_MAX; s++) sweep_points[s] = 0;
    begin
      int s;
      s = 0;
      points = 0;
      for (int unsigned i = 0; i < n_words; i++) begin
        if (!pt_words[i][63]) points++;
        if (pt_words[i][63] && pt_words[i][62]) begin
          if (s < SWEEP_MAX) begin
            sweep_first[s] = first;
            sweep_last[s] = i;
            sweep_points[s] = (points > 1024) ? 1024 : points;
          end
          if (points > 1024) discarded += points - 1024;
          s++;
          first = i + 1;
          points = 0;
        end
      end
      if (s != n_sweeps || first != n_words)
        fatal($sformatf("points.hex of %s holds %0d sweeps ending at word %0d, counts.hex says %0d sweeps of %0d words",
                        name, s, first, n_sweeps, n_words));
    end
    if (sweep_points[n_sweeps - 1] != counts[6] || discarded != counts[7])
      err($sformatf("case %s: counts.hex gives SWEEP_POINTS %0d and DISCARDED_POINTS %0d, the points give %0d and %0d",
                    name, counts[6], counts[7], sweep_points[n_sweeps - 1], discarded));
    for (int unsigned k = 0; k < n_iter; k++)
      if (iter_sweep[k] >= n_sweeps) fatal($sformatf("case %s: iteration %0d runs on sweep %0d", name, k, iter_sweep[k]));
    note($sformatf("case %s: %0d map commands, %0d tables, %0d words in %0d sweeps, %0d iterations",
                   name, n_map, n_tables, n_words, n_sweeps, n_iter));
  endtask

  task automatic load_bounds();
    string path;
    path = {"tests/cases/", case_name, "/bound.hex"};
    for (int unsigned k = 0; k < ITER_MAX; k++) iter_bound[k] = 32'hdead_beef;
    $readmemh(path, iter_bound);
    for (int unsigned k = 0; k < n_iter; k++)
      if (iter_bound[k] === 32'hdead_beef || $isunknown(iter_bound[k])) fatal($sformatf("%s is missing or short", path));
    bounded = 1;
  endtask

  task automatic load_gates();
    string path;
    path = {"tests/cases/", case_name, "/gate.hex"};
    for (int unsigned k = 0; k < ITER_MAX; k++) iter_gate[k] = 32'hdead_beef;
    $readmemh(path, iter_gate);
    for (int unsigned k = 0; k < n_iter; k++)
      if (iter_gate[k] === 32'hdead_beef || $isunknown(iter_gate[k]) || iter_gate[k] > 3) fatal($sformatf("%s is missing, short or out of range", path));
  endtask

  // a far insert whose rows no command of the case touches
  function automatic logic [127:0] spare_insert();
    logic [10:0] kx;
    logic [10:0] ky;
    logic [10:0] kz;
    logic [7:0] row;
    logic [1:0] bank;
    bit clash;
    kx = 11'h400;
    ky = 11'h400;
    for (int z = 0; z < 2048; z++) begin
      kz = 11'h400 + z[10:0];
      row = home_row(kx, ky, kz);
      bank = {ky[0], kx[0]};
      clash = 0;
      for (int unsigned i = 0; i < n_map && !clash; i++) begin
        logic [10:0] cx;
        logic [10:0] cy;
        logic [10:0] cz;
        logic [7:0] other;
        cx = voxel_of(map_cmds[i][19:0]);
        cy = voxel_of(map_cmds[i][39:20]);
        cz = voxel_of(map_cmds[i][59:40]);
        other = home_row(cx, cy, cz);
        if ({cy[0], cx[0]} == bank && (other == row || other == row - 8'd1 || other == row + 8'd1)) clash = 1;
      end
      if (!clash) return {1'b0, 19'h0, 16'h0, 16'h0, 16'h7fff, {kz, 9'd100}, {ky, 9'd200}, {kx, 9'd300}};
    end
    fatal("no spare voxel for the held map command");
    return '0;
  endfunction

  // standard sequences

  task automatic power_up();
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    wait_cycles(40);
    #(period_ns * 0.25);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    wait_cycles(8);
  endtask

  task automatic wait_map_clear(input bit expect_map_ready_irq);
    logic [31:0] status;
    int unsigned start;
    start = edge_n;
    do begin
      reg_read(ADDR_STATUS, status);
      if (edge_n - start > 2000) fatal("MAP_CLEARING did not end");
    end while (status[ST_MAP_CLEARING]);
    if (expect_map_ready_irq) reg_expect(ADDR_IRQ_STATUS, 32'h10, 32'h10, "IRQ_STATUS.MAP_READY after the map clear");
  endtask

  task automatic enable_irqs();
    reg_write(ADDR_IRQ_ENABLE, 32'h1f);
  endtask

  task automatic start_up();
    power_up();
    enable_irqs();
    wait_irq(IRQ_MAP_READY, 2000, "MAP_READY");
    settle_irq();
  endtask

  task automatic load_table(input int t);
    logic [255:0] entry;
    for (int e = 0; e < 64; e++) begin
      entry = pose_mem[t * 64 + e];
      for (int w = 0; w < 8; w++) reg_write(ADDR_POSE_DATA + 16'(4 * w), entry[32 * w +: 32]);
      reg_write(ADDR_POSE_WRITE, e);
    end
  endtask

  task automatic write_next(input int k);
    for (int j = 0; j < 12; j++) reg_write(ADDR_NEXT + 16'(4 * j), next_pose[12 * k + j]);
  endtask

  task automatic wait_status_clear(input int index, input int unsigned limit, input string what);
    logic [31:0] status;
    int unsigned start;
    start = edge_n;
    do begin
      reg_read(ADDR_STATUS, status);
      if (edge_n - start > limit) fatal($sformatf("STATUS bit %0d (%s) stays set", index, what));
    end while (status[index]);
  endtask

  task automatic start_iteration(output int unsigned accept_edge);
    logic [1:0] resp;
    bit cut;
    irq_seen[IRQ_ITER_DONE] = 0;
    axi_write(ADDR_CTRL, CTRL_START, 4'hf, resp, accept_edge, cut);
    if (cut || resp !== OKAY) err($sformatf("START answered %b", resp));
    iter_window = 1;
  endtask

  task automatic check_results(input int k, input string what);
    logic [31:0] lo;
    logic [31:0] hi;
    logic [47:0] want;
    logic [31:0] matched;
    int unsigned wrong;
    wrong = 0;
    for (int j = 0; j < 27; j++) begin
      want = expect_mem[28 * k + j];
      reg_read(ADDR_SUM + 16'(8 * j), lo);
      reg_read(ADDR_SUM + 16'(8 * j + 4), hi);
      if (lo !== want[31:0] || hi !== {{16{want[47]}}, want[47:32]}) begin
        wrong++;
        err($sformatf("%s: case %s iteration %0d sum %0d reads %h_%h, expected %h",
                      what, case_name, k, j, hi, lo, want));
      end
    end
    reg_read(ADDR_MATCHED, matched);
    if (matched !== {21'h0, expect_mem[28 * k + 27][10:0]}) begin
      wrong++;
      err($sformatf("%s: case %s iteration %0d MATCHED reads %0d, expected %0d",
                    what, case_name, k, matched, expect_mem[28 * k + 27]));
    end
    if (wrong == 0) note($sformatf("%s: iteration %0d of %s matches the model (%0d matched)", what, k, case_name, matched));
  endtask

  task automatic finish_iteration(input int k, input int unsigned accept_edge, input bit measure, input string what);
    logic [31:0] cycles;
    int unsigned at_ports;
    wait_irq(IRQ_ITER_DONE, 40000, "ITER_DONE");
    at_ports = irq_seen_edge[IRQ_ITER_DONE] - accept_edge;
    check_results(k, what);
    reg_read(ADDR_ITER_CYCLES, cycles);
    if (cycles[31:16] != 0) err($sformatf("ITER_CYCLES reads %h", cycles));
    if (cycles < 2 * (sweep_points[iter_sweep[k]] > 0 ? sweep_points[iter_sweep[k]] - 1 : 0))
      err($sformatf("ITER_CYCLES %0d is shorter than two cycles a point", cycles));
    if (bounded && cycles > iter_bound[k])
      err($sformatf("ITER_CYCLES %0d is over the bound of %0d that the probe cycles of case %s allow", cycles, iter_bound[k], case_name));
    if (measure) begin
      if (at_ports < cycles + 1 || at_ports > cycles + 41)
        err($sformatf("iteration took %0d cycles at the ports but ITER_CYCLES reads %0d", at_ports, cycles));
      note($sformatf("iteration %0d: %0d cycles at the ports, ITER_CYCLES %0d", k, at_ports, cycles));
      if (cycles > max_iter_cycles) max_iter_cycles = cycles;
    end
  endtask

  task automatic run_iteration(input int k, input bit measure, input string what);
    int unsigned accept_edge;
    write_next(k);
    if (measure) settle_irq();
    start_iteration(accept_edge);
    finish_iteration(k, accept_edge, measure, what);
  endtask

  task automatic check_final(input string what);
    logic [31:0] value;
    wait_status_clear(ST_MAP_BUSY, 100000, "MAP_BUSY");
    reg_expect(ADDR_DROPPED, counts[4], 32'hffff_ffff, {what, ": DROPPED_INSERTS"});
    reg_read(ADDR_ERROR, value);
    if ((value & ERR_MODEL_MASK) !== (counts[5] & ERR_MODEL_MASK) || value[31:7] != 0)
      err($sformatf("%s: ERROR reads %h, the model expects %h in bits %h", what, value, counts[5], ERR_MODEL_MASK));
    if (value[2:1] !== error_bench[2:1])
      err($sformatf("%s: ERROR bits 2:1 read %b, expected %b", what, value[2:1], error_bench[2:1]));
    reg_expect(ADDR_DISCARDED, counts[7], 32'hffff_ffff, {what, ": DISCARDED_POINTS"});
    reg_expect(ADDR_SWEEP_POINTS, counts[6], 32'hffff_ffff, {what, ": SWEEP_POINTS"});
  endtask

  // map and first table side by side, then the first sweep
  task automatic load_and_ingest(input int map_stream_mode, input int point_mode, input int unsigned gap);
    fork
      begin
        if (n_map != 0) begin
          start_map(0, n_map - 1, map_stream_mode);
          wait_map(200000, "map commands");
        end
      end
      begin
        load_table(0);
        reg_write(ADDR_CTRL, CTRL_TABLE_VALID);
        start_sweep(0, point_mode, gap);
        wait_points(200000, "sweep 0");
      end
    join
    wait_irq(IRQ_TABLE_RELEASED, 20000, "TABLE_RELEASED");
    wait_irq(IRQ_SWEEP_READY, 20000, "SWEEP_READY");
  endtask

  task automatic test_standard(input string name, input int map_stream_mode, input int point_mode);
    load_case(name);
    start_up();
    load_and_ingest(map_stream_mode, point_mode, 1);
    reg_expect(ADDR_STATUS, 32'h8, 32'h5f, "STATUS after the first sweep");
    for (int unsigned k = 0; k < n_iter; k++) run_iteration(k, 0, name);
    check_final(name);
  endtask

  // runs

  task automatic test_workload();
    int unsigned accept_edge;
    int k;
    load_case("workload");
    if (sweep_points[0] != 1024) err("the workload sweep does not hold 1,024 points");
    start_up();
    load_and_ingest(0, 0, 1);
    for (int unsigned i = 0; i < n_iter; i++) run_iteration(i, 1, "workload");
    check_final("workload");

    // back to back: the next pose is written while the iteration runs
    k = 0;
    write_next(k);
    settle_irq();
    $display("FIGURE power_from_ns %0.0f", $realtime);
    start_iteration(accept_edge);
    for (int i = 0; i < 4; i++) begin
      int next;
      next = (k + 1) % n_iter;
      write_next(next);
      finish_iteration(k, accept_edge, 1, "back to back");
      if (i < 3) begin
        start_iteration(accept_edge);
        k = next;
      end
    end
    $display("FIGURE power_to_ns %0.0f", $realtime);
    $display("FIGURE iteration_cycles %0d", max_iter_cycles);
    if (max_iter_cycles > 3400) err($sformatf("iteration took %0d cycles, over 3,400", max_iter_cycles));
  endtask

  task automatic test_nearest();
    load_case("nearest");
    load_bounds();
    start_up();
    load_and_ingest(0, 0, 1);
    for (int unsigned k = 0; k < n_iter; k++) run_iteration(k, 1, "nearest");
    check_final("nearest");
  endtask

  task automatic test_ingest();
    logic [31:0] value;
    int unsigned checks;
    load_case("ingest");
    start_up();
    load_and_ingest(0, 0, 1);
    for (int unsigned k = 0; k < n_iter; k++) run_iteration(k, 0, "ingest");

    // the same sweep again, after a full iteration has loaded the datapath
    reg_write(ADDR_CTRL, CTRL_RELEASE);
    load_table(0);
    reg_write(ADDR_CTRL, CTRL_TABLE_VALID);
    reg_expect(ADDR_STATUS, 32'h4, 32'h7f, "STATUS before ingest");

    // one word every 40 cycles, with fill checks between words
    $display("FIGURE power_from_ns %0.0f", $realtime);
    start_sweep(0, 1, 40);
    checks = 0;
    while (pt_next < pt_end) begin
      int unsigned prior;
      int unsigned words;
      int unsigned points;
      prior = pt_next;
      while (pt_next == prior) @(posedge clk);
      if (prior % 24 == 7 && pt_next < pt_end) begin
        wait_cycles(20);
        words = pt_next;
        reg_read(ADDR_FILL_POINTS, value);
        if (pt_next == words) begin
          points = 0;
          for (int unsigned i = sweep_first[0]; i < words; i++) if (!pt_words[i][63]) points++;
          if (value > points || value + 3 < points || (value != points && value % 4 != 0))
            err($sformatf("FILL_POINTS reads %0d after %0d points", value, points));
          checks++;
        end
        if (prior % 96 == 7) reg_expect(ADDR_STATUS, 32'h4, 32'h7f, "STATUS during ingest");
      end
    end
    if (checks < 8) err($sformatf("only %0d FILL_POINTS checks during ingest", checks));
    pt_run = 0;
    wait_irq(IRQ_SWEEP_READY, 20000, "SWEEP_READY");
    $display("FIGURE power_to_ns %0.0f", $realtime);
    reg_expect(ADDR_SWEEP_POINTS, sweep_points[0], 32'hffff_ffff, "SWEEP_POINTS after ingest");
    reg_expect(ADDR_FILL_POINTS, 0, 32'hffff_ffff, "FILL_POINTS after the swap");
    reg_expect(ADDR_STATUS, 32'h8, 32'h7f, "STATUS after ingest");
    for (int unsigned k = 0; k < n_iter; k++) run_iteration(k, 0, "ingest");
    check_final("ingest");
  endtask

  task automatic watch_quiet(input int unsigned cycles, input logic expect_irq, input string what);
    for (int unsigned i = 0; i < cycles; i++) begin
      @(posedge clk);
      if (pt_ready_s !== 1'b0) err($sformatf("%s: pt_ready high", what));
      if (map_ready_s !== 1'b1) err($sformatf("%s: map_ready low", what));
      if (irq_s !== expect_irq) err($sformatf("%s: irq %b, expected %b", what, irq_s, expect_irq));
      if (i % 1000 == 999 && errors != 0) break;
    end
  endtask

  task automatic wait_irq_level(input logic level, input int unsigned limit, input string what);
    int unsigned i;
    i = 0;
    while (irq_s !== level) begin
      @(posedge clk);
      i++;
      if (i > limit) begin
        err($sformatf("%s: irq did not go to %b", what, level));
        break;
      end
    end
  endtask

  task automatic test_idle();
    logic [31:0] value;
    logic [1:0] resp;
    int unsigned w_edge;
    int unsigned r_edge_local;
    bit got_read;
    bit cut;
    power_up();

    // reset values
    reg_read(ADDR_STATUS, value);
    if (!value[ST_MAP_CLEARING]) note("map clear already over at the first read");
    if ((value & 32'hffff_fffd) != 0) err($sformatf("STATUS reads %h right after reset", value));
    wait_map_clear(1);
    reg_expect(ADDR_ID, ID_VALUE, 32'hffff_ffff, "ID");
    reg_expect(ADDR_CTRL, 0, 32'hffff_ffff, "CTRL");
    reg_expect(ADDR_STATUS, 0, 32'hffff_ffff, "STATUS after the map clear");
    reg_expect(ADDR_IRQ_STATUS, 32'h10, 32'hffff_ffff, "IRQ_STATUS after the map clear");
    reg_expect(ADDR_IRQ_ENABLE, 0, 32'hffff_ffff, "IRQ_ENABLE");
    reg_expect(ADDR_ERROR, 0, 32'hffff_ffff, "ERROR");
    reg_expect(ADDR_DROPPED, 0, 32'hffff_ffff, "DROPPED_INSERTS");
    reg_expect(ADDR_DISCARDED, 0, 32'hffff_ffff, "DISCARDED_POINTS");
    reg_expect(ADDR_SWEEP_POINTS, 0, 32'hffff_ffff, "SWEEP_POINTS");
    reg_expect(ADDR_FILL_POINTS, 0, 32'hffff_ffff, "FILL_POINTS");

    // no traffic for five microseconds
    watch_quiet(5000, 1'b0, "idle");

    // irq follows IRQ_STATUS and IRQ_ENABLE
    reg_write(ADDR_IRQ_ENABLE, 32'h0000_0010);
    wait_irq_level(1'b1, 8, "MAP_READY enabled");
    reg_write(ADDR_IRQ_ENABLE, 32'hffff_ffef);
    wait_irq_level(1'b0, 8, "MAP_READY disabled");
    reg_expect(ADDR_IRQ_ENABLE, 32'h0f, 32'hffff_ffff, "IRQ_ENABLE field");
    reg_write(ADDR_IRQ_ENABLE, 32'h1f);
    wait_irq_level(1'b1, 8, "all enabled");
    reg_write(ADDR_IRQ_STATUS, 32'h0f);
    wait_cycles(6);
    if (irq_s !== 1'b1) err("writing 0 to IRQ_STATUS.MAP_READY cleared it");
    reg_write(ADDR_IRQ_STATUS, 32'h10);
    wait_irq_level(1'b0, 8, "MAP_READY cleared");
    reg_expect(ADDR_IRQ_STATUS, 0, 32'hffff_ffff, "IRQ_STATUS after W1C");

    // read and write masks
    for (int j = 0; j < 12; j++) begin
      reg_write(ADDR_NEXT + 16'(4 * j), 32'hffff_ffff);
      reg_expect(ADDR_NEXT + 16'(4 * j), (j < 9) ? 32'h0000_ffff : 32'h000f_ffff, 32'hffff_ffff, "NEXT_* field");
      reg_write(ADDR_NEXT + 16'(4 * j), 32'h5a5a_0000 | 32'(j * 32'h1111));
      reg_expect(ADDR_NEXT + 16'(4 * j), (32'h5a5a_0000 | 32'(j * 32'h1111)) & ((j < 9) ? 32'h0000_ffff : 32'h000f_ffff),
                 32'hffff_ffff, "NEXT_* value");
    end
    for (int j = 0; j < 8; j++) begin
      reg_write(ADDR_POSE_DATA + 16'(4 * j), 32'hc3a5_0000 + 32'(j));
      reg_expect(ADDR_POSE_DATA + 16'(4 * j), 32'hc3a5_0000 + 32'(j), 32'hffff_ffff, "POSE_DATA");
    end
    reg_write(ADDR_ID, 32'h0);
    reg_expect(ADDR_ID, ID_VALUE, 32'hffff_ffff, "ID after a write");
    reg_write(ADDR_SWEEP_POINTS, 32'h3ff);
    reg_expect(ADDR_SWEEP_POINTS, 0, 32'hffff_ffff, "SWEEP_POINTS after a write");
    reg_write(ADDR_CTRL, 32'h0);
    reg_expect(ADDR_STATUS, 0, 32'hffff_ffff, "STATUS after CTRL 0");

    // the write goes first when a write and a read are offered together
    axi_acquire();
    drive_axi();
    s_axi_awaddr = ADDR_IRQ_ENABLE;
    s_axi_wdata = 32'h15;
    s_axi_wstrb = 4'hf;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_araddr = ADDR_IRQ_ENABLE;
    s_axi_arvalid = 1'b1;
    w_offer_edge = edge_n;
    r_offer_edge = edge_n;
    w_offered = 1;
    r_offered = 1;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    w_edge = 0;
    r_edge_local = 0;
    value = '0;
    got_read = 0;
    for (int i = 0; i < 60 && !got_read; i++) begin
      drive_axi();
      if (s_axi_awvalid && awready_s === 1'b1) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        w_offered = 0;
        w_edge = edge_n;
      end
      if (s_axi_arvalid && arready_s === 1'b1) begin
        s_axi_arvalid = 1'b0;
        r_offered = 0;
        r_edge_local = edge_n;
      end
      if (rvalid_s === 1'b1 && s_axi_rready) begin
        value = rdata_s;
        got_read = 1;
      end
    end
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    w_offered = 0;
    r_offered = 0;
    drive_axi();
    axi_busy = 0;
    if (w_edge == 0 || r_edge_local == 0 || w_edge >= r_edge_local)
      err($sformatf("write and read offered together taken at edges %0d and %0d", w_edge, r_edge_local));
    if (value !== 32'h15) err($sformatf("read behind a write of IRQ_ENABLE returned %h, not 15", value));
    reg_write(ADDR_IRQ_ENABLE, 32'h0);

    watch_quiet(2000, 1'b0, "idle after reads");
    reg_expect(ADDR_ID, ID_VALUE, 32'hffff_ffff, "ID at the end");
    reg_expect(ADDR_ERROR, 0, 32'hffff_ffff, "ERROR at the end");
    axi_write(ADDR_CTRL, CTRL_START, 4'hf, resp, w_edge, cut);
    if (resp !== OKAY) err("START with no buffer answered other than OKAY");
    reg_expect(ADDR_ERROR, 32'h2, 32'hffff_ffff, "ERROR after a START with no buffer held");
    reg_write(ADDR_ERROR, 32'h0);
    reg_expect(ADDR_ERROR, 32'h2, 32'hffff_ffff, "ERROR after writing 0");
    reg_write(ADDR_ERROR, 32'h2);
    reg_expect(ADDR_ERROR, 0, 32'hffff_ffff, "ERROR after W1C");
    reg_expect(ADDR_IRQ_STATUS, 32'h08, 32'hffff_ffff, "IRQ_STATUS.ERROR after a refused START");

    // a sweep and its iteration, then five microseconds without traffic
    load_case("ingest");
    enable_irqs();
    settle_irq();
    load_and_ingest(0, 0, 1);
    for (int unsigned k = 0; k < n_iter; k++) run_iteration(k, 0, "idle");
    check_final("idle");
    settle_irq();
    $display("FIGURE power_from_ns %0.0f", $realtime);
    watch_quiet(5000, 1'b0, "idle after an iteration");
    $display("FIGURE power_to_ns %0.0f", $realtime);
  endtask

  task automatic test_map_ops();
    int unsigned accept_edge;
    int unsigned held_edge;
    load_case("map_ops");
    start_up();
    map_spare = spare_insert();
    fork
      begin
        if (n_map > 1) begin
          start_map(0, n_map - 2, 2);
          wait_map(100000, "map commands");
        end
      end
      begin
        load_table(0);
        reg_write(ADDR_CTRL, CTRL_TABLE_VALID);
        start_sweep(0, 2, 1);
        wait_points(100000, "sweep 0");
      end
    join
    wait_irq(IRQ_SWEEP_READY, 20000, "SWEEP_READY");

    // the last command just ahead of START must still reach the iteration
    write_next(0);
    settle_irq();
    start_map(n_map - 1, n_map - 1, 0);
    wait_map(20000, "last map command");
    start_iteration(accept_edge);

    // a command offered during the iteration waits for ITER_DONE
    map_first_edge = 0;
    map_words_taken = 0;
    map_use_spare = 1;
    finish_iteration(0, accept_edge, 0, "map_ops");
    wait_cycles(20);
    if (map_use_spare) err("map command offered during the iteration was not taken after ITER_DONE");
    held_edge = map_first_edge;
    if (held_edge < irq_seen_edge[IRQ_ITER_DONE] - 1)
      err($sformatf("held map command taken at edge %0d, ITER_DONE at %0d", held_edge, irq_seen_edge[IRQ_ITER_DONE] - 1));
    map_spare[127] = 1'b1;
    map_use_spare = 1;
    wait_cycles(20);
    if (map_use_spare) err("delete of the held command not taken");
    check_final("map_ops");

    // a second delete of the spare key misses in bank 0, and the stream goes on
    reg_write(ADDR_ERROR, 32'h40);
    reg_expect(ADDR_ERROR, 0, 32'h40, "ERROR.DELETE_MISSED after W1C");
    settle_irq();
    map_use_spare = 1;
    wait_cycles(20);
    if (map_use_spare) err("delete of an absent key not taken");
    map_spare[127] = 1'b0;
    map_use_spare = 1;
    wait_cycles(20);
    if (map_use_spare) err("insert behind a missed delete not taken");
    wait_status_clear(ST_MAP_BUSY, 200, "MAP_BUSY after a missed delete");
    reg_expect(ADDR_ERROR, 32'h40, 32'h40, "ERROR.DELETE_MISSED after a delete of an absent key");
    reg_write(ADDR_ERROR, 32'h40);
    map_spare[127] = 1'b1;
    map_use_spare = 1;
    wait_cycles(20);
    if (map_use_spare) err("delete of the re-inserted spare key not taken");
    wait_status_clear(ST_MAP_BUSY, 200, "MAP_BUSY after the last delete");
    reg_expect(ADDR_ERROR, 0, 32'h40, "ERROR.DELETE_MISSED after a delete of a present key");

    // DROPPED_INSERTS clears on any write
    reg_write(ADDR_DROPPED, 32'h1234);
    reg_expect(ADDR_DROPPED, 0, 32'hffff_ffff, "DROPPED_INSERTS after a write");
  endtask

  task automatic test_ground();
    logic [31:0] value;
    int unsigned ground;
    logic [10:0] kz;
    load_case("ground");
    start_up();

    // the ground patch is the leading run of commands at one z voxel
    ground = 0;
    kz = voxel_of(map_cmds[0][59:40]);
    while (ground < n_map && voxel_of(map_cmds[ground][59:40]) == kz && !map_cmds[ground][127]) ground++;
    if (ground != 1024) err($sformatf("ground case starts with %0d commands at one z voxel, not 1,024", ground));
    start_map(0, ground - 1, 0);
    wait_map(50000, "ground patch");
    wait_status_clear(ST_MAP_BUSY, 10000, "MAP_BUSY");
    reg_expect(ADDR_DROPPED, 0, 32'hffff_ffff, "DROPPED_INSERTS after the ground patch");
    if (ground < n_map) begin
      start_map(ground, n_map - 1, 0);
      wait_map(50000, "wall");
      wait_status_clear(ST_MAP_BUSY, 10000, "MAP_BUSY");
    end
    reg_read(ADDR_DROPPED, value);
    if (value > (n_map - ground) * 3 / 100)
      err($sformatf("the wall dropped %0d of %0d inserts, over 3%%", value, n_map - ground));
    note($sformatf("ground: %0d ground and %0d wall commands, %0d dropped", ground, n_map - ground, value));

    load_table(0);
    reg_write(ADDR_CTRL, CTRL_TABLE_VALID);
    start_sweep(0, 0, 1);
    wait_points(100000, "sweep 0");
    wait_irq(IRQ_SWEEP_READY, 20000, "SWEEP_READY");
    for (int unsigned k = 0; k < n_iter; k++) run_iteration(k, 0, "ground");
    check_final("ground");
  endtask

  task automatic test_errors();
    logic [31:0] value;
    logic [31:0] status;
    int unsigned accept_edge;
    logic [15:0] unmapped [12];
    load_case("errors");
    axi_random = 1;
    start_up();

    // refused register accesses
    unmapped = '{16'h0034, 16'h0030, 16'h003c, 16'h0064, 16'h007c, 16'h00b0, 16'h00fc, 16'h01dc,
                 16'h0200, 16'hfffc, 16'h0002, 16'h0101};
    foreach (unmapped[i]) begin
      read_expect_resp(unmapped[i], SLVERR, "unmapped read");
      write_expect(unmapped[i], 32'hffff_ffff, 4'hf, SLVERR, "unmapped write");
    end

    // aliases above the map read 0 whatever the register below them holds
    for (int k = 0; k < 8; k++) reg_write(16'h0040 + 16'(4 * k), 32'ha5a5_0001 + 32'(k));
    for (int k = 0; k < 128; k++) begin
      read_expect_resp(16'h0200 | 16'(4 * k), SLVERR, "aliased read");
      read_expect_resp(16'hfe00 | 16'(4 * k), SLVERR, "aliased read");
    end

    // writes to unmapped and unaligned aliases of the next-pose words change nothing
    for (int j = 0; j < 12; j++) reg_write(ADDR_NEXT + 16'(4 * j), 32'h0000_0a50 + 32'(j));
    for (int j = 0; j < 12; j++) begin
      write_expect(ADDR_NEXT + 16'(4 * j) + 16'h0200, 32'hffff_ffff, 4'hf, SLVERR, "write to an alias of NEXT_*");
      write_expect(ADDR_NEXT + 16'(4 * j) + 16'h8000, 32'hffff_ffff, 4'hf, SLVERR, "write to an alias of NEXT_*");
      write_expect(ADDR_NEXT + 16'(4 * j) + 16'(1 + j % 3), 32'hffff_ffff, 4'hf, SLVERR, "unaligned write to NEXT_*");
    end
    for (int j = 0; j < 12; j++)
      reg_expect(ADDR_NEXT + 16'(4 * j), 32'h0000_0a50 + 32'(j), 32'hffff_ffff, "NEXT_* after writes to its aliases");

    // staging words read back every bit as 0 and as 1
    for (int k = 0; k < 8; k++) reg_expect(ADDR_POSE_DATA + 16'(4 * k), 32'ha5a5_0001 + 32'(k), 32'hffff_ffff, "POSE_DATA");
    for (int k = 0; k < 8; k++) reg_write(ADDR_POSE_DATA + 16'(4 * k), ~(32'ha5a5_0001 + 32'(k)));
    for (int k = 0; k < 8; k++) reg_expect(ADDR_POSE_DATA + 16'(4 * k), ~(32'ha5a5_0001 + 32'(k)), 32'hffff_ffff, "POSE_DATA inverted");

    reg_write(ADDR_NEXT, 32'h1357);
    write_expect(ADDR_NEXT, 32'h2468, 4'h3, SLVERR, "partial strobe");
    write_expect(ADDR_NEXT, 32'h2468, 4'h1, SLVERR, "partial strobe");
    write_expect(ADDR_NEXT, 32'h2468, 4'h0, SLVERR, "empty strobe");
    write_expect(ADDR_NEXT, 32'h2468, 4'h7, SLVERR, "partial strobe");
    reg_expect(ADDR_NEXT, 32'h1357, 32'hffff_ffff, "NEXT_R0 after refused writes");
    write_expect(ADDR_CTRL, CTRL_TABLE_VALID, 4'h1, SLVERR, "partial strobe on CTRL");
    reg_expect(ADDR_STATUS, 0, 32'hffff_ffff, "STATUS after a refused CTRL write");
    write_expect(ADDR_STATUS, 32'hffff_ffff, 4'hf, OKAY, "write to STATUS");
    reg_expect(ADDR_STATUS, 0, 32'hffff_ffff, "STATUS after a write");
    write_expect(ADDR_IRQ_ENABLE, 32'h0, 4'he, SLVERR, "partial strobe on IRQ_ENABLE");
    reg_expect(ADDR_IRQ_ENABLE, 32'h1f, 32'hffff_ffff, "IRQ_ENABLE after a refused write");

    // START with no buffer held is refused
    reg_write(ADDR_CTRL, CTRL_START);
    reg_expect(ADDR_ERROR, 32'h2, 32'hffff_ffff, "ERROR after START with no buffer");
    reg_expect(ADDR_STATUS, 0, 32'hffff_ffff, "STATUS after a refused START");
    reg_write(ADDR_ERROR, 32'h2);
    settle_irq();

    // pose writes are refused while TABLE_VALID is set
    fork
      begin
        start_map(0, n_map - 1, 2);
        wait_map(100000, "map commands");
      end
      begin
        load_table(0);
        reg_write(ADDR_CTRL, CTRL_TABLE_VALID);
        for (int w = 0; w < 8; w++) reg_write(ADDR_POSE_DATA + 16'(4 * w), 32'h7fff_7fff);
        reg_write(ADDR_POSE_WRITE, 0);
        reg_write(ADDR_POSE_WRITE, 63);
        reg_write(ADDR_POSE_WRITE, 5);
        reg_expect(ADDR_ERROR, 32'h4, 32'h4, "ERROR.POSE_WRITE_REJECTED");
        error_bench[ERR_POSE_WRITE_REJ] = 1;
        start_sweep(0, 2, 1);
        wait_points(100000, "sweep 0");
      end
    join
    wait_irq(IRQ_SWEEP_READY, 20000, "SWEEP_READY");
    reg_expect(ADDR_STATUS, 32'h8, 32'h5f, "STATUS after the sweep");

    // refused commands during the iteration change nothing
    write_next(0);
    start_iteration(accept_edge);
    reg_read(ADDR_STATUS, status);
    if (!status[ST_ITER_BUSY] && !status[ST_START_PENDING]) err($sformatf("STATUS reads %h after START", status));
    reg_write(ADDR_CTRL, CTRL_START);
    reg_write(ADDR_CTRL, CTRL_RELEASE);
    reg_read(ADDR_STATUS, status);
    if (!status[ST_ITER_BUSY] || !status[ST_BUFFER_HELD]) err($sformatf("STATUS reads %h during the iteration", status));
    reg_expect(ADDR_ERROR, 32'h2, 32'h2, "ERROR.COMMAND_REJECTED during the iteration");
    error_bench[ERR_COMMAND_REJ] = 1;
    for (int j = 0; j < 4; j++) reg_read(ADDR_SUM + 16'(8 * j), value);
    reg_read(ADDR_MATCHED, value);
    finish_iteration(0, accept_edge, 0, "errors");
    check_final("errors");

    // counters and sticky bits clear on writes
    reg_write(ADDR_DISCARDED, 32'h0);
    reg_expect(ADDR_DISCARDED, 0, 32'hffff_ffff, "DISCARDED_POINTS after a write");
    reg_write(ADDR_ERROR, 32'h0);
    reg_read(ADDR_ERROR, value);
    if ((value & ERR_MODEL_MASK) !== (counts[5] & ERR_MODEL_MASK)) err("ERROR bits cleared by writing 0");
    reg_write(ADDR_ERROR, 32'h7f);
    reg_expect(ADDR_ERROR, 0, 32'hffff_ffff, "ERROR after W1C of every bit");
    error_bench = '0;
  endtask

  task automatic test_sweeps();
    logic [31:0] status;
    int unsigned accept_edge;
    int unsigned tv_edge;
    int unsigned release_edge;
    int unsigned taken;
    logic [1:0] resp;
    bit cut;
    load_case("sweeps");
    axi_random = 1;
    if (n_sweeps != 2 || n_iter != 4) fatal("the sweeps case must hold two sweeps and four iterations");
    for (int k = 0; k < 3; k++) if (iter_sweep[k] != 0) fatal("iterations 0 to 2 of the sweeps case must run on sweep 0");
    if (iter_sweep[3] != 1) fatal("iteration 3 of the sweeps case must run on sweep 1");

    // the start of a third sweep, a marker and four points at the origin, held behind the swap
    pt_words[n_words] = {1'b1, 63'h0};
    for (int i = 1; i <= 4; i++) pt_words[n_words + i] = 64'h0;

    start_up();
    load_and_ingest(2, 2, 1);
    run_iteration(0, 0, "sweeps");
    pt_first_edge = 0;

    // sweep 1 is offered at once and must wait for TABLE_VALID
    start_sweep(1, 2, 1);
    reg_read(ADDR_STATUS, status);
    if (status[ST_TABLE_VALID]) err("TABLE_VALID still set after the sweep-end marker");
    load_table(1);
    axi_write(ADDR_CTRL, CTRL_TABLE_VALID, 4'hf, resp, tv_edge, cut);
    if (pt_first_edge != 0 && pt_first_edge <= tv_edge) err("sweep 1 taken before TABLE_VALID");

    // sweep 1 streams while iterations 1 and 2 run on sweep 0
    fork
      begin
        for (int k = 1; k < 3; k++) begin
          write_next(k);
          start_iteration(accept_edge);
          if (k == 1) begin
            reg_write(ADDR_CTRL, CTRL_RELEASE);
            reg_write(ADDR_CTRL, CTRL_START);
            error_bench[ERR_COMMAND_REJ] = 1;
            if (pt_next == sweep_first[1] || pt_next == pt_end) note("sweep 1 not streaming during iteration 1");
          end
          finish_iteration(k, accept_edge, 0, "sweeps");
        end
      end
      begin
        wait_points(200000, "sweep 1");
        wait_irq(IRQ_TABLE_RELEASED, 20000, "TABLE_RELEASED of sweep 1");
      end
    join

    // the swap waits for RELEASE, and so does the next sweep
    reg_read(ADDR_STATUS, status);
    if ((status & 32'h7f) !== 32'h18) err($sformatf("STATUS reads %h with sweep 1 waiting, expected 18", status));
    if (irq_seen[IRQ_SWEEP_READY]) err("SWEEP_READY raised before RELEASE");
    reg_expect(ADDR_SWEEP_POINTS, sweep_points[0], 32'hffff_ffff, "SWEEP_POINTS before RELEASE");
    reg_write(ADDR_CTRL, CTRL_TABLE_VALID);
    taken = pt_words_taken;
    pt_first_edge = 0;
    start_points(n_words, n_words + 4, 0, 1);
    wait_cycles(200);
    if (pt_words_taken != taken) err("point words taken while the swap waits for RELEASE");
    reg_expect(ADDR_ERROR, 32'h2, 32'h6, "ERROR.COMMAND_REJECTED after RELEASE and START during iteration 1");
    reg_write(ADDR_ERROR, 32'h2);
    error_bench[ERR_COMMAND_REJ] = 0;
    axi_write(ADDR_CTRL, CTRL_RELEASE, 4'hf, resp, release_edge, cut);
    wait_irq(IRQ_SWEEP_READY, 20000, "SWEEP_READY of sweep 1");
    wait_points(20000, "words after RELEASE");
    if (pt_first_edge <= release_edge)
      err($sformatf("held word taken at edge %0d, RELEASE taken at %0d", pt_first_edge, release_edge));
    reg_expect(ADDR_SWEEP_POINTS, sweep_points[1], 32'hffff_ffff, "SWEEP_POINTS of sweep 1");
    run_iteration(3, 0, "sweeps");
    wait_cycles(40);
    reg_expect(ADDR_FILL_POINTS, 4, 32'hffff_ffff, "FILL_POINTS of the held sweep");
    check_final("sweeps");
  endtask

  task automatic test_match_gate();
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] noise;
    int unsigned accept_edge;
    load_case("match_gate");
    load_gates();
    if (n_iter < 3 || iter_gate[0] != 0 || iter_gate[1] != 3) fatal("the match_gate case must run GATE 0 and then GATE 3");
    for (int unsigned k = 1; k + 1 < n_iter; k++)
      if (iter_gate[k + 1] == iter_gate[k]) fatal($sformatf("iterations %0d and %0d of the match_gate case run the same GATE", k, k + 1));
    start_up();
    reg_expect(ADDR_ID, ID_VALUE, 32'hffff_ffff, "ID");
    reg_expect(ADDR_MATCH_GATE, 0, 32'hffff_ffff, "MATCH_GATE after reset");
    load_and_ingest(0, 0, 1);

    // the reset value takes every nearest surfel
    run_iteration(0, 0, "GATE 0 from reset");

    // field and strobes
    reg_write(ADDR_MATCH_GATE, 32'hffff_ffff);
    reg_expect(ADDR_MATCH_GATE, 32'h3, 32'hffff_ffff, "MATCH_GATE after writing all ones");
    write_expect(ADDR_MATCH_GATE, 32'h0, 4'h1, SLVERR, "partial strobe on MATCH_GATE");
    write_expect(ADDR_MATCH_GATE, 32'h0, 4'he, SLVERR, "partial strobe on MATCH_GATE");
    write_expect(ADDR_MATCH_GATE, 32'h0, 4'h0, SLVERR, "empty strobe on MATCH_GATE");
    reg_expect(ADDR_MATCH_GATE, 32'h3, 32'hffff_ffff, "MATCH_GATE after refused writes");
    reg_expect(ADDR_ID, ID_VALUE, 32'hffff_ffff, "ID with GATE 3");
    read_expect_resp(ADDR_MATCH_GATE | 16'h0200, SLVERR, "alias of MATCH_GATE");
    read_expect_resp(ADDR_MATCH_GATE | 16'hfe00, SLVERR, "alias of MATCH_GATE");
    read_expect_resp(ADDR_MATCH_GATE | 16'h0002, SLVERR, "unaligned MATCH_GATE");

    // each later GATE is written early in the iteration before it, with noise above bit 1
    for (int unsigned k = 1; k < n_iter; k++) begin
      write_next(k);
      reg_expect(ADDR_MATCH_GATE, iter_gate[k], 32'hffff_ffff, "MATCH_GATE before START");
      start_iteration(accept_edge);
      if (k + 1 < n_iter) begin
        noise = rand32();
        reg_write(ADDR_MATCH_GATE, {noise[31:2], iter_gate[k + 1][1:0]});
        reg_read(ADDR_STATUS, status);
        if (!status[ST_ITER_BUSY]) err($sformatf("MATCH_GATE write not during iteration %0d (STATUS %h)", k, status));
        reg_expect(ADDR_MATCH_GATE, iter_gate[k + 1], 32'hffff_ffff, "MATCH_GATE written during an iteration");
      end
      finish_iteration(k, accept_edge, 0, $sformatf("GATE %0d", iter_gate[k]));
    end
    check_final("match_gate");
    reg_expect(ADDR_ID, ID_VALUE, 32'hffff_ffff, "ID at the end");
  endtask

  // resets

  task automatic core_reset_fall();
    @(posedge clk);
    #(period_ns * 0.25);
    rst_n = 1'b0;
  endtask

  task automatic core_reset_rise();
    @(posedge clk);
    #(period_ns * 0.25);
    rst_n = 1'b1;
  endtask

  task automatic axi_reset_fall();
    @(posedge clk);
    #(period_ns * 0.25);
    axi_rst_n = 1'b0;
  endtask

  task automatic axi_reset_rise();
    @(posedge clk);
    #(period_ns * 0.25);
    axi_rst_n = 1'b1;
  endtask

  task automatic drop_streams();
    pt_run = 0;
    pt_flush = 1;
    map_run = 0;
    map_flush = 1;
    wait_cycles(2);
  endtask

  // a register read held from inside the reset, taken as soon as the slave accepts
  task automatic read_after_reset(input logic [15:0] addr, input int unsigned low_cycles, output logic [31:0] data);
    logic [1:0] resp;
    int unsigned accept_edge;
    bit cut;
    fork
      axi_read(addr, data, resp, accept_edge, cut);
      begin
        wait_cycles(low_cycles);
        core_reset_rise();
      end
    join
    if (cut || resp !== OKAY) err($sformatf("first read after the core reset answered %b", resp));
    if (accept_edge <= a_edge || accept_edge > a_edge + 4)
      err($sformatf("first read after the core reset taken at edge %0d, slave free from edge %0d", accept_edge, a_edge));
    else note($sformatf("first read after the core reset taken %0d cycles after X2 + 1", accept_edge - x21_edge));
  endtask

  // rebuild after a core reset, with the sweep again from word 0
  task automatic rebuild_after_core_reset(input int point_mode, input int unsigned gap, input string what);
    logic [31:0] value;
    int unsigned limit;
    irq_seen = '0;
    error_bench = '0;
    enable_irqs();
    wait_irq(IRQ_MAP_READY, 2000, {what, ": MAP_READY"});
    settle_irq();
    wait_map(20000, {what, ": map commands"});
    if (map_first_edge < x21_edge + 250 || map_first_edge > x21_edge + 320)
      err($sformatf("%s: first map command taken %0d cycles after X2 + 1", what, map_first_edge - x21_edge));
    reg_expect(ADDR_STATUS, 0, 32'h5f, {what, ": STATUS after the map clear"});
    reg_expect(ADDR_SWEEP_POINTS, 0, 32'hffff_ffff, {what, ": SWEEP_POINTS after the core reset"});
    reg_expect(ADDR_FILL_POINTS, 0, 32'hffff_ffff, {what, ": FILL_POINTS after the core reset"});
    load_table(0);
    pt_first_edge = 0;
    reg_write(ADDR_CTRL, CTRL_TABLE_VALID);
    limit = (point_mode == 1) ? 40 * (sweep_last[0] - sweep_first[0] + 2) + 10000 : 20000;
    wait_points(limit, {what, ": sweep 0"});
    wait_irq(IRQ_TABLE_RELEASED, 20000, {what, ": TABLE_RELEASED"});
    wait_irq(IRQ_SWEEP_READY, 20000, {what, ": SWEEP_READY"});
    reg_expect(ADDR_SWEEP_POINTS, sweep_points[0], 32'hffff_ffff, {what, ": SWEEP_POINTS"});
    run_iteration(0, 0, what);
    reg_read(ADDR_ERROR, value);
    if ((value & 32'h6) !== (error_bench & 32'h6) || (value & ERR_MODEL_MASK) !== (counts[5] & ERR_MODEL_MASK))
      err($sformatf("%s: ERROR reads %h", what, value));
  endtask

  task automatic test_reset_core();
    logic [31:0] value;
    logic [31:0] status;
    logic [1:0] resp;
    int unsigned accept_edge;
    int unsigned read_slverr;
    int unsigned write_slverr;
    bit cut;
    load_case("ingest");
    start_up();
    load_and_ingest(0, 0, 1);

    // mid-traffic reset with a second copy streaming, an iteration running and a read open
    reg_write(ADDR_CTRL, CTRL_TABLE_VALID);
    start_sweep(0, 0, 1);
    write_next(0);
    start_iteration(accept_edge);
    wait_cycles(40);
    reg_read(ADDR_STATUS, status);
    if (!status[ST_ITER_BUSY] || !status[ST_TABLE_VALID]) err($sformatf("STATUS reads %h before the core reset", status));
    fork
      axi_read(ADDR_SUM, value, resp, accept_edge, cut);
      begin
        wait (mon_open == 2);
        @(posedge clk);
        #(period_ns * 0.25);
        rst_n = 1'b0;
      end
    join
    note($sformatf("read open across the core reset answered %b", resp));
    drop_streams();
    wait_cycles(20);
    map_first_edge = 0;
    start_sweep(0, 0, 1);
    start_map(0, n_map - 1, 0);
    read_after_reset(ADDR_STATUS, 10, status);
    if (status !== 32'h2) err($sformatf("STATUS reads %h in the first cycle after the core reset, expected 2", status));
    axi_write(ADDR_CTRL, CTRL_START, 4'hf, resp, accept_edge, cut);
    if (resp !== OKAY) err("START during the map clear answered other than OKAY");
    wait_map_clear(0);
    reg_expect(ADDR_IRQ_STATUS, 32'h18, 32'hffff_ffff, "IRQ_STATUS after the map clear");
    reg_expect(ADDR_ERROR, 32'h2, 32'hffff_ffff, "ERROR after START during the map clear");
    reg_write(ADDR_ERROR, 32'h2);
    rebuild_after_core_reset(0, 1, "after a mid-traffic core reset");

    // reset in a gap of ingest-only traffic
    reg_write(ADDR_CTRL, CTRL_TABLE_VALID);
    start_sweep(0, 1, 40);
    while (pt_next < sweep_first[0] + 37) @(posedge clk);
    wait_cycles(20);
    core_reset_fall();
    wait_cycles(4);
    drop_streams();
    wait_cycles(10);
    map_first_edge = 0;
    start_sweep(0, 1, 40);
    start_map(0, n_map - 1, 0);
    read_after_reset(ADDR_ID, 6, value);
    if (value !== ID_VALUE) err($sformatf("ID reads %h after the core reset", value));
    rebuild_after_core_reset(1, 40, "after a core reset during ingest");

    // reset with nothing running
    wait_cycles(300);
    core_reset_fall();
    wait_cycles(8);
    map_first_edge = 0;
    start_sweep(0, 0, 1);
    start_map(0, n_map - 1, 0);
    read_after_reset(ADDR_IRQ_ENABLE, 12, value);
    if (value !== 32'h0) err($sformatf("IRQ_ENABLE reads %h after the core reset", value));
    rebuild_after_core_reset(0, 1, "after an idle core reset");

    // transactions taken just before the reset end with SLVERR
    axi_random = 1;
    read_slverr = 0;
    write_slverr = 0;
    for (int trial = 0; trial < 12; trial++) begin
      int unsigned lag;
      int unsigned trial_count;
      lag = trial % 6;
      trial_count = slverr_at_reset;
      fork
        begin
          if (trial < 6) axi_read(ADDR_ID, value, resp, accept_edge, cut);
          else axi_write(ADDR_NEXT + 16'h8, 32'h0000_1200 + 32'(trial), 4'hf, resp, accept_edge, cut);
        end
        begin
          if (trial < 6) wait (r_offered);
          else wait (w_offered);
          wait_cycles(lag);
          #(period_ns * 0.25);
          rst_n = 1'b0;
          wait_cycles(30);
          core_reset_rise();
        end
      join
      if (cut || accept_edge == 0) err("transaction around the core reset not completed");
      else if (resp === OKAY) begin
        if (trial < 6 && value !== ID_VALUE) err($sformatf("read answered OKAY around the core reset with %h", value));
      end else if (resp !== SLVERR) err($sformatf("transaction around the core reset answered %b", resp));
      else if (slverr_at_reset == trial_count) err("SLVERR for a transaction that was not open at the core reset");
      else if (trial < 6) read_slverr++;
      else write_slverr++;
      wait_cycles(8);
      wait_map_clear(1);
    end
    axi_random = 0;
    if (read_slverr == 0 || write_slverr == 0)
      err($sformatf("open at the core reset: %0d reads and %0d writes, expected some of each", read_slverr, write_slverr));
    else note($sformatf("%0d reads and %0d writes open at a core reset ended with SLVERR", read_slverr, write_slverr));
    reg_expect(ADDR_ID, ID_VALUE, 32'hffff_ffff, "ID at the end");
  endtask

  task automatic test_reset_axi();
    logic [31:0] value;
    logic [31:0] status;
    logic [1:0] resp;
    int unsigned accept_edge;
    int unsigned taken;
    int unsigned in_flight;
    int unsigned ready_cuts;
    bit cut;
    bit irq_rose;
    load_case("ingest");
    start_up();
    load_and_ingest(0, 0, 1);

    // the core streams and iterates through a long register-port reset
    reg_write(ADDR_CTRL, CTRL_TABLE_VALID);
    start_sweep(0, 0, 1);
    write_next(0);
    settle_irq();
    start_iteration(accept_edge);
    wait_cycles(30);
    fork
      axi_read(ADDR_ID, value, resp, accept_edge, cut);
      begin
        wait (mon_open == 2);
        @(posedge clk);
        #(period_ns * 0.25);
        axi_rst_n = 1'b0;
      end
    join
    if (!cut) err($sformatf("read open across the register-port reset answered %b", resp));
    taken = pt_words_taken;
    irq_rose = 0;
    for (int i = 0; i < 3000; i++) begin
      @(posedge clk);
      if (irq_s === 1'b1) irq_rose = 1;
      if (irq_rose && irq_s !== 1'b1) err("irq fell during the register-port reset");
    end
    if (!irq_rose) err("ITER_DONE did not raise irq during the register-port reset");
    if (pt_words_taken == taken) err("no point words taken during the register-port reset");
    if (pt_next < pt_end) err("the stream did not finish during the register-port reset");
    pt_run = 0;
    fork
      axi_read(ADDR_IRQ_STATUS, value, resp, accept_edge, cut);
      begin
        wait_cycles(6);
        axi_reset_rise();
      end
    join
    if (cut || resp !== OKAY) err($sformatf("first read after the register-port reset answered %b", resp));
    if (accept_edge <= ax2_edge || accept_edge > ax2_edge + 4)
      err($sformatf("first read after the register-port reset taken at edge %0d, AX2 at %0d", accept_edge, ax2_edge));
    if ((value & 32'h7) !== 32'h5) err($sformatf("IRQ_STATUS reads %h after the register-port reset", value));
    reg_write(ADDR_IRQ_STATUS, value);
    irq_seen = '0;
    check_results(0, "iteration during a register-port reset");
    reg_expect(ADDR_STATUS, 32'h18, 32'h7f, "STATUS with the second copy waiting");
    reg_expect(ADDR_IRQ_ENABLE, 32'h1f, 32'hffff_ffff, "IRQ_ENABLE after the register-port reset");
    reg_write(ADDR_CTRL, CTRL_RELEASE);
    wait_irq(IRQ_SWEEP_READY, 20000, "SWEEP_READY of the second copy");
    run_iteration(0, 0, "second copy");

    // the next read after a cut read returns its own data
    in_flight = 0;
    for (int trial = 0; trial < 8; trial++) begin
      logic [31:0] mark;
      mark = 32'h0000_2100 + 32'(trial);
      reg_write(ADDR_NEXT + 16'h8, mark);
      fork
        axi_read(ADDR_ID, value, resp, accept_edge, cut);
        begin
          wait (r_offered);
          wait_cycles(trial);
          #(period_ns * 0.25);
          axi_rst_n = 1'b0;
        end
      join
      if (!cut && (resp !== OKAY || value !== ID_VALUE)) err($sformatf("read before the register-port reset returned %h", value));
      if (cut && accept_edge != 0) in_flight++;
      wait_cycles(8);
      axi_reset_rise();
      reg_expect(ADDR_NEXT + 16'h8, mark, 32'hffff_ffff, "read after a cut read");
    end
    if (in_flight == 0) err("no read was in flight at a register-port reset");
    else note($sformatf("%0d reads in flight at a register-port reset were dropped", in_flight));

    // a write in flight may or may not take effect
    for (int trial = 0; trial < 6; trial++) begin
      logic [31:0] old_value;
      logic [31:0] new_value;
      old_value = 32'h0000_3300 + 32'(trial);
      new_value = 32'h0000_4400 + 32'(trial);
      reg_write(ADDR_NEXT + 16'hc, old_value);
      fork
        axi_write(ADDR_NEXT + 16'hc, new_value, 4'hf, resp, accept_edge, cut);
        begin
          wait (w_offered);
          wait_cycles(trial);
          #(period_ns * 0.25);
          axi_rst_n = 1'b0;
        end
      join
      wait_cycles(8);
      axi_reset_rise();
      reg_read(ADDR_NEXT + 16'hc, value);
      if (value !== old_value && value !== new_value)
        err($sformatf("NEXT_R3 reads %h after a cut write of %h over %h", value, new_value, old_value));
    end

    // a master drops its valids as the reset port falls; a write that had no handshake changes
    // nothing, also when the slave's readys were already up, and the idle lines then name NEXT_R4
    ready_cuts = 0;
    for (int trial = 0; trial < 10; trial++) begin
      logic [31:0] kept_r3;
      logic [31:0] kept_r4;
      bit taken;
      kept_r3 = 32'h0000_5500 + 32'(trial);
      kept_r4 = 32'h0000_6600 + 32'(trial);
      reg_write(ADDR_NEXT + 16'hc, kept_r3);
      reg_write(ADDR_NEXT + 16'h10, kept_r4);
      axi_acquire();
      drive_axi();
      s_axi_awaddr = ADDR_NEXT + 16'hc;
      s_axi_wdata = 32'h0000_7700 + 32'(trial);
      s_axi_wstrb = 4'hf;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = 1'b1;
      w_offer_edge = edge_n;
      w_offered = 1;
      taken = 0;
      for (int k = 0; k < trial % 5; k++) begin
        @(negedge clk);
        if (axi_clk === 1'b0 && s_axi_awready === 1'b1) taken = 1;
        @(posedge clk);
      end
      #(period_ns * 0.25);
      if (!taken && s_axi_awready === 1'b1) ready_cuts++;
      axi_rst_n = 1'b0;
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      w_offered = 0;
      s_axi_awaddr = ADDR_NEXT + 16'h10;
      s_axi_wdata = 32'h0000_8800 + 32'(trial);
      s_axi_wstrb = 4'hf;
      wait_cycles(8);
      axi_reset_rise();
      axi_busy = 0;
      reg_read(ADDR_NEXT + 16'hc, value);
      if (value !== kept_r3 && !(taken && value === 32'h0000_7700 + 32'(trial)))
        err($sformatf("NEXT_R3 reads %h after a write of %h over %h that %s the reset", value, 32'h0000_7700 + 32'(trial), kept_r3,
                      taken ? "was taken before" : "lost its valids in"));
      reg_expect(ADDR_NEXT + 16'h10, kept_r4, 32'hffff_ffff, "NEXT_R4, named only by idle lines after a register-port reset");
    end
    if (ready_cuts == 0) err("no register-port reset fell while the slave's readys were up");
    else note($sformatf("%0d register-port resets fell while the readys were up and the valids fell", ready_cuts));

    // irq and the core carry on through a quiet register-port reset
    write_next(0);
    settle_irq();
    reg_write(ADDR_CTRL, CTRL_START);
    reg_write(ADDR_CTRL, CTRL_START);
    wait_cycles(3000);
    if (irq_s !== 1'b1) err("irq low after ITER_DONE and a refused START");
    axi_reset_fall();
    for (int i = 0; i < 40; i++) begin
      @(posedge clk);
      if (irq_s !== 1'b1) err("irq fell during a register-port reset");
    end
    axi_reset_rise();
    for (int i = 0; i < 10; i++) begin
      @(posedge clk);
      if (irq_s !== 1'b1) err("irq fell after a register-port reset");
    end
    reg_expect(ADDR_IRQ_STATUS, 32'h9, 32'hffff_ffff, "IRQ_STATUS after a quiet register-port reset");
    reg_expect(ADDR_IRQ_ENABLE, 32'h1f, 32'hffff_ffff, "IRQ_ENABLE after a quiet register-port reset");
    reg_expect(ADDR_ERROR, 32'h2, 32'hffff_ffff, "ERROR after a quiet register-port reset");
    reg_expect(ADDR_SWEEP_POINTS, sweep_points[0], 32'hffff_ffff, "SWEEP_POINTS after a quiet register-port reset");
    reg_write(ADDR_ERROR, 32'h2);
    settle_irq();
    irq_seen = '0;
    reg_read(ADDR_STATUS, status);
    if ((status & 32'h7f) !== 32'h8) err($sformatf("STATUS reads %h at the end", status));
    check_results(0, "results after the register-port resets");
  endtask

  task automatic run_test(input string name);
    note($sformatf("test %s, seed %0d, clk period %0.3f ns", name, seed, period_ns));
    if (name == "workload") test_workload();
    else if (name == "ingest") test_ingest();
    else if (name == "idle") test_idle();
    else if (name == "map_ops") test_map_ops();
    else if (name == "spill_bank") test_standard("spill_bank", 0, 0);
    else if (name == "edges") test_standard("edges", 2, 2);
    else if (name == "ground") test_ground();
    else if (name == "errors") test_errors();
    else if (name == "sweeps") test_sweeps();
    else if (name == "reset_core") test_reset_core();
    else if (name == "reset_axi") test_reset_axi();
    else if (name == "nearest") test_nearest();
    else if (name == "match_gate") test_match_gate();
    else fatal($sformatf("unknown test %s", name));
    wait_cycles(10);
  endtask

  // +then=NAME runs a second test from a new power-up, because the sign-off takes
  // twelve plusargs entries at most
  initial begin
    @(posedge clk);
    run_test(test_name);
    if ($value$plusargs("then=%s", then_name)) begin
      irq_seen = '0;
      error_bench = '0;
      bounded = 0;
      axi_random = 0;
      run_test(then_name);
    end
    finish_bench();
  end

endmodule
