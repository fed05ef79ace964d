module smr_point_buffer (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         is_fill,

  input  logic         pb_we,
  input  logic [7:0]   pb_addr,
  input  logic [255:0] pb_wdata,

  input  logic         rd_en,
  input  logic [7:0]   rd_addr,
  output logic [255:0] rd_data
);

  // the macro's clock runs only in cycles of a fill write or an iteration read, both from registers
  logic ram_ce;
  logic ram_gate_enable;
  logic clk_ram;

  assign ram_ce = is_fill ? pb_we : rd_en;
  assign ram_gate_enable = is_fill ? pb_we : rd_en;

  smr_clock_gate u_gate_ram (
    .clk        (clk),
    .enable     (ram_gate_enable),
    .test_enable(scan_en),
    .gated_clk  (clk_ram)
  );

  smr_sram_256x256 u_ram (
    .clk  (clk_ram),
    .ce   (ram_ce),
    .we   (is_fill & pb_we),
    .addr (is_fill ? pb_addr : rd_addr),
    .wdata(pb_wdata),
    .rdata(rd_data)
  );

`ifndef SYNTHESIS
  // no access meets a stopped macro clock
  always_ff @(posedge clk) begin
    if (ram_ce === 1'b1) begin
      assert (ram_gate_enable === 1'b1);
    end
  end
`endif

endmodule
