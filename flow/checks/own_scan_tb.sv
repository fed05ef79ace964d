module own_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 8;
  localparam int MAX_LENGTH = 4096;

  logic         scan_clock;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic         pt_ready;
  logic         map_ready;
  logic         s_axi_awready;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         irq;

  // shift mode: one scan clock on both clock ports, resets idle, functional inputs quiet
  smr dut (
    .clk          (scan_clock),
    .axi_clk      (scan_clock),
    .rst_n        (1'b1),
    .axi_rst_n    (1'b1),
    .pt_valid     (1'b0),
    .pt_data      (64'h0),
    .pt_ready     (pt_ready),
    .map_valid    (1'b0),
    .map_data     (128'h0),
    .map_ready    (map_ready),
    .s_axi_awaddr (16'h0),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata  (32'h0),
    .s_axi_wstrb  (4'h0),
    .s_axi_wvalid (1'b0),
    .s_axi_wready (s_axi_wready),
    .s_axi_bresp  (s_axi_bresp),
    .s_axi_bvalid (s_axi_bvalid),
    .s_axi_bready (1'b1),
    .s_axi_araddr (16'h0),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata  (s_axi_rdata),
    .s_axi_rresp  (s_axi_rresp),
    .s_axi_rvalid (s_axi_rvalid),
    .s_axi_rready (1'b1),
    .irq          (irq),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  int unsigned length [CHAINS];
  bit          invert [CHAINS];
  bit          sent   [CHAINS][MAX_LENGTH * 3];
  int unsigned longest;
  int unsigned shifts;
  int unsigned errors;
  int unsigned checked [CHAINS];
  logic [31:0] state;

  function automatic bit next_bit();
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state[0];
  endfunction

  initial begin
    scan_clock = 1'b0;
    forever #5 scan_clock = ~scan_clock;
  end

  initial begin
    longest = 0;
    errors = 0;
    if (!$value$plusargs("seed=%d", state)) state = 32'h1357_9bdf;
    for (int k = 0; k < CHAINS; k++) begin
      int unsigned flag;
      if (!$value$plusargs($sformatf("length%0d=%%d", k), length[k]) || length[k] == 0 || length[k] > MAX_LENGTH)
        $fatal(1, "no usable length for chain %0d", k);
      if (!$value$plusargs($sformatf("invert%0d=%%d", k), flag)) $fatal(1, "no inversion given for chain %0d", k);
      invert[k] = flag[0];
      checked[k] = 0;
      if (length[k] > longest) longest = length[k];
    end

    // every chain is filled, then shifted out once more while fresh bits go in
    shifts = 2 * longest + 16;
    scan_in = '0;
    for (int unsigned cycle = 0; cycle < shifts; cycle++) begin
      @(negedge scan_clock);
      for (int k = 0; k < CHAINS; k++) begin
        if (cycle >= length[k]) begin
          logic expected;
          expected = sent[k][cycle - length[k]] ^ invert[k];
          checked[k]++;
          if (scan_out[k] !== expected) begin
            errors++;
            if (errors <= 20)
              $display("ERROR chain %0d shift %0d: scan_out %b, expected %b", k, cycle, scan_out[k], expected);
          end
        end
      end
      for (int k = 0; k < CHAINS; k++) begin
        sent[k][cycle] = next_bit();
        scan_in[k] = sent[k][cycle];
      end
    end

    for (int k = 0; k < CHAINS; k++)
      $display("chain %0d: %0d flops, %0s, %0d bits compared at scan_out", k, length[k],
               invert[k] ? "inverting" : "not inverting", checked[k]);
    if (errors == 0) $display("SCAN PASS");
    else begin
      $display("%0d mismatches", errors);
      $error("SCAN FAIL");
    end
    $finish;
  end

endmodule
