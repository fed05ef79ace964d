module own_xprop_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_CYCLES = 40;
  localparam int SETTLE_CYCLES = 6;
  localparam int RUN_CYCLES = 600;
  localparam int OUTPUTS = 8;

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
  logic [7:0]   scan_out;

  // data inputs stay unknown whenever their valid is low, and so do the scan inputs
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
    .scan_en      (1'b0),
    .scan_in      (8'hxx),
    .scan_out     (scan_out)
  );

  string       names [OUTPUTS] = '{"pt_ready", "map_ready", "s_axi_awready", "s_axi_wready", "s_axi_arready",
                                   "s_axi_bvalid", "s_axi_rvalid", "irq"};
  logic [OUTPUTS-1:0] outputs;
  int unsigned rises [OUTPUTS];
  logic [OUTPUTS-1:0] previous;
  bit          watching;
  int unsigned unknown;
  int unsigned failures;
  int unsigned cycle;

  assign outputs = {irq, s_axi_rvalid, s_axi_bvalid, s_axi_arready, s_axi_wready, s_axi_awready, map_ready,
                    pt_ready};

  // clocks, axi_clk rising on every second rising edge of clk
  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    cycle = 0;
    forever begin
      #0.5;
      cycle++;
      clk = 1'b1;
      axi_clk = cycle[0];
      #0.5;
      clk = 1'b0;
    end
  end

  // outputs are judged in the middle of each clk cycle
  always @(negedge clk) begin
    if (watching) begin
      for (int i = 0; i < OUTPUTS; i++) begin
        if ($isunknown(outputs[i])) begin
          unknown++;
          if (unknown <= 20) $display("ERROR cycle %0d: %s is %b after reset", cycle, names[i], outputs[i]);
        end else if (outputs[i] && previous[i] === 1'b0) begin
          rises[i]++;
        end
      end
    end
    previous = outputs;
  end

  task automatic fail(input string message);
    failures++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data);
    int unsigned waited;
    bit address_taken;
    bit data_taken;
    @(negedge axi_clk);
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    s_axi_wvalid = 1'b1;
    address_taken = 0;
    data_taken = 0;
    waited = 0;
    while (!(address_taken && data_taken)) begin
      bit address_now;
      bit data_now;
      address_now = s_axi_awvalid && s_axi_awready === 1'b1;
      data_now = s_axi_wvalid && s_axi_wready === 1'b1;
      @(negedge axi_clk);
      if (address_now) begin
        address_taken = 1;
        s_axi_awvalid = 1'b0;
        s_axi_awaddr = 'x;
      end
      if (data_now) begin
        data_taken = 1;
        s_axi_wvalid = 1'b0;
        s_axi_wdata = 'x;
        s_axi_wstrb = 'x;
      end
      if (++waited > 50) begin
        fail($sformatf("write to %h not accepted", address));
        return;
      end
    end
    waited = 0;
    while (s_axi_bvalid !== 1'b1) begin
      @(negedge axi_clk);
      if (++waited > 50) begin
        fail($sformatf("no write response from %h", address));
        return;
      end
    end
    @(negedge axi_clk);
  endtask

  task automatic axi_read(input logic [15:0] address);
    int unsigned waited;
    bit taken;
    @(negedge axi_clk);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    taken = 0;
    waited = 0;
    while (!taken) begin
      taken = s_axi_arready === 1'b1;
      @(negedge axi_clk);
      if (++waited > 50) begin
        fail($sformatf("read of %h not accepted", address));
        return;
      end
    end
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 'x;
    waited = 0;
    while (s_axi_rvalid !== 1'b1) begin
      @(negedge axi_clk);
      if (++waited > 50) begin
        fail($sformatf("no read data from %h", address));
        return;
      end
    end
    if ($isunknown(s_axi_rdata)) fail($sformatf("read of %h returns %h", address, s_axi_rdata));
    @(negedge axi_clk);
  endtask

  initial begin
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    pt_valid = 1'b0;
    pt_data = 'x;
    map_valid = 1'b0;
    map_data = 'x;
    s_axi_awaddr = 'x;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = 'x;
    s_axi_wstrb = 'x;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    s_axi_araddr = 'x;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    watching = 0;
    unknown = 0;
    failures = 0;
    foreach (rises[i]) rises[i] = 0;

    // both ports released together a quarter cycle after a clk edge
    repeat (RESET_CYCLES) @(posedge clk);
    #0.25;
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk);
    watching = 1;

    // register traffic, with every interrupt enabled so that the map clear reaches irq
    // and TABLE_VALID set at the end to raise pt_ready
    repeat (10) @(posedge clk);
    axi_read(16'h000);
    axi_write(16'h010, 32'h1f);
    axi_read(16'h008);
    repeat (RUN_CYCLES) @(posedge clk);
    axi_write(16'h004, 32'h4);
    repeat (10) @(posedge clk);
    axi_read(16'h00c);
    repeat (10) @(posedge clk);

    for (int i = 0; i < OUTPUTS; i++) $display("%s rose %0d times", names[i], rises[i]);
    if (unknown == 0 && failures == 0) $display("XPROP PASS");
    else begin
      $display("%0d unknown samples, %0d other failures", unknown, failures);
      $error("XPROP FAIL");
    end
    $finish;
  end

endmodule
