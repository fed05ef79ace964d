module smr_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst_req
);

  logic rst_n_sync;

  smr_sync u_sync (
    .clk(clk),
    .d  (rst_n_async),
    .q  (rst_n_sync)
  );

  assign rst_req = ~rst_n_sync;

endmodule
