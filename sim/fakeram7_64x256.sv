module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] mem [0:63];

  // read before write, output unknown after a cycle without ce_in
  always_ff @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if (^addr_in === 1'bx) begin
        rd_out <= 'x;
        if (we_in !== 1'b0) begin
          for (int i = 0; i < 64; i++) mem[i] <= 'x;
        end
      end else begin
        rd_out <= mem[addr_in];
        if (we_in === 1'b1) begin
          mem[addr_in] <= wd_in;
        end else if (we_in !== 1'b0) begin
          mem[addr_in] <= 'x;
        end
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
