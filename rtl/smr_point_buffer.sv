module smr_point_buffer (
  input  logic         clk,
  input  logic         is_fill,

  input  logic         pb_we,
  input  logic [7:0]   pb_addr,
  input  logic [255:0] pb_wdata,

  input  logic         rd_en,
  input  logic [7:0]   rd_addr,
  output logic [255:0] rd_data
);

  smr_sram_256x256 u_ram (
    .clk  (clk),
    .ce   (is_fill ? pb_we : rd_en),
    .we   (is_fill & pb_we),
    .addr (is_fill ? pb_addr : rd_addr),
    .wdata(pb_wdata),
    .rdata(rd_data)
  );

endmodule
