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

  // table macro, write wins
  smr_sram_64x256 u_ram (
    .clk  (clk),
    .ce   (pose_write | rd_en),
    .we   (pose_write),
    .addr (pose_write ? pose_write_index : rd_addr),
    .wdata(pose_staging),
    .rdata(rd_data)
  );

endmodule
