module smr_axi (
  input  logic        axi_clk,
  input  logic        axi_rst,
  input  logic        axi_rst_n,
  input  logic        scan_en,

  input  logic        core_rst_req,
  input  logic        rst,
  output logic        core_hold,

  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  output logic        req_valid,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_wstrb,
  input  logic        resp_valid,
  input  logic [31:0] resp_rdata,
  input  logic        resp_err
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic       write_ready;
  logic       read_ready;
  logic       write_take;
  logic       read_take;
  logic       bvalid;
  logic       rvalid;
  logic       hold_next;
  logic       idle;
  logic       answer;
  logic       request_gclk;
  logic       response_gclk;

  // core hold
  assign hold_next = core_rst_req | rst;

  always_ff @(posedge axi_clk) begin
    core_hold <= hold_next;
  end

  // handshake control
  assign idle = ~write_ready & ~read_ready & ~req_valid & ~bvalid & ~rvalid & ~resp_valid;
  assign answer = req_valid & (resp_valid | hold_next);

  // a transfer takes place only at an edge where its valids and readys are all 1: a valid
  // can fall before its handshake only as the master enters reset, and nothing is taken then
  assign write_take = write_ready & s_axi_awvalid & s_axi_wvalid;
  assign read_take = read_ready & s_axi_arvalid;

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      write_ready <= 1'b0;
      read_ready <= 1'b0;
      req_valid <= 1'b0;
      req_write <= 1'b0;
      bvalid <= 1'b0;
      rvalid <= 1'b0;
      s_axi_bresp <= OKAY;
      s_axi_rresp <= OKAY;
    end else begin
      write_ready <= idle & ~hold_next & s_axi_awvalid & s_axi_wvalid;
      read_ready <= idle & ~hold_next & s_axi_arvalid & ~(s_axi_awvalid & s_axi_wvalid);

      // a transaction still open when the core hold rises gets SLVERR, even if the
      // core answers at that same edge
      if (write_take | read_take) begin
        req_write <= write_take;
        req_valid <= ~hold_next;
      end else if (answer) begin
        req_valid <= 1'b0;
      end

      if (write_take & hold_next) begin
        bvalid <= 1'b1;
        s_axi_bresp <= SLVERR;
      end else if (answer & req_write) begin
        bvalid <= 1'b1;
        s_axi_bresp <= (resp_valid & ~resp_err & ~hold_next) ? OKAY : SLVERR;
      end else if (s_axi_bready) begin
        bvalid <= 1'b0;
      end

      if (read_take & hold_next) begin
        rvalid <= 1'b1;
        s_axi_rresp <= SLVERR;
      end else if (answer & ~req_write) begin
        rvalid <= 1'b1;
        s_axi_rresp <= (resp_valid & ~resp_err & ~hold_next) ? OKAY : SLVERR;
      end else if (s_axi_rready) begin
        rvalid <= 1'b0;
      end
    end
  end

  // request fields
  smr_clock_gate u_request_gate (
    .clk        (axi_clk),
    .enable     (axi_rst | write_take | read_take),
    .test_enable(scan_en),
    .gated_clk  (request_gclk)
  );

  always_ff @(posedge request_gclk) begin
    req_addr <= write_take ? s_axi_awaddr : s_axi_araddr;
    req_wdata <= s_axi_wdata;
    req_wstrb <= s_axi_wstrb;
  end

  // read data
  smr_clock_gate u_response_gate (
    .clk        (axi_clk),
    .enable     (axi_rst | req_valid | read_take),
    .test_enable(scan_en),
    .gated_clk  (response_gclk)
  );

  always_ff @(posedge response_gclk) begin
    if (axi_rst) begin
      s_axi_rdata <= '0;
    end else if (read_take & hold_next) begin
      s_axi_rdata <= '0;
    end else if (answer & ~req_write) begin
      s_axi_rdata <= (resp_valid & ~hold_next) ? resp_rdata : '0;
    end
  end

  // port outputs
  assign s_axi_awready = write_ready & ~axi_rst;
  assign s_axi_wready = write_ready & ~axi_rst;
  assign s_axi_arready = read_ready & ~axi_rst;
  assign s_axi_bvalid = bvalid & axi_rst_n;
  assign s_axi_rvalid = rvalid & axi_rst_n;

endmodule
