module smr_pose_table (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         pose_data_we,
  input  logic [2:0]   pose_data_index,
  input  logic [31:0]  pose_data_word,
  input  logic         pose_write,
  input  logic [5:0]   pose_write_index,
  output logic [255:0] pose_staging,

  input  logic         rd_en,
  input  logic [5:0]   rd_addr,
  output logic [255:0] rd_data
);

  logic [7:0] staging_gclk;

  // staging words
  for (genvar k = 0; k < 8; k++) begin : g_staging
    logic [31:0] value;

    smr_clock_gate u_gate (
      .clk        (clk),
      .enable     (rst | (pose_data_we & (pose_data_index == 3'(k)))),
      .test_enable(scan_en),
      .gated_clk  (staging_gclk[k])
    );

    always_ff @(posedge staging_gclk[k]) begin
      if (rst) begin
        value <= '0;
      end else begin
        value <= pose_data_word;
      end
    end

    assign pose_staging[32*k +: 32] = value;
  end

  // table macro, write wins; its clock runs only in cycles of a table write or a de-skew read,
  // both from registers
  logic ram_ce;
  logic ram_gate_enable;
  logic clk_ram;

  assign ram_ce = pose_write | rd_en;
  assign ram_gate_enable = pose_write | rd_en;

  smr_clock_gate u_gate_ram (
    .clk        (clk),
    .enable     (ram_gate_enable),
    .test_enable(scan_en),
    .gated_clk  (clk_ram)
  );

  smr_sram_64x256 u_ram (
    .clk  (clk_ram),
    .ce   (ram_ce),
    .we   (pose_write),
    .addr (pose_write ? pose_write_index : rd_addr),
    .wdata(pose_staging),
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
