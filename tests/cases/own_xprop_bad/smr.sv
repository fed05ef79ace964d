module smr (
  input  logic         clk,
  input  logic         axi_clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,
  input  logic         pt_valid,
  input  logic [63:0]  pt_data,
  output logic         pt_ready,
  input  logic         map_valid,
  input  logic [127:0] map_data,
  output logic         map_ready,
  input  logic [15:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [15:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic         irq,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // no reset reaches this register
  logic irq_pending;

  always_ff @(posedge clk) begin
    pt_ready <= rst_n;
    map_ready <= rst_n;
    irq_pending <= irq_pending | (s_axi_awvalid & s_axi_wvalid);
  end

  assign irq = irq_pending;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      s_axi_awready <= 1'b1;
      s_axi_wready <= 1'b1;
      s_axi_arready <= 1'b1;
      s_axi_bvalid <= (s_axi_bvalid & ~s_axi_bready) | (s_axi_awvalid & s_axi_awready & s_axi_wvalid & s_axi_wready);
      s_axi_rvalid <= (s_axi_rvalid & ~s_axi_rready) | (s_axi_arvalid & s_axi_arready);
    end
  end

  assign s_axi_bresp = 2'b00;
  assign s_axi_rresp = 2'b00;
  assign s_axi_rdata = 32'h0;
  assign scan_out = 8'h00;

endmodule
