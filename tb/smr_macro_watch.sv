// macro pins as the ungated clk sees them: the macros' own clocks stop between accesses, so a
// watch on those clocks would miss every access that follows a closed cycle

module smr_buffer_rules (
  input logic       clk,
  input logic       scan_en,
  input logic       is_fill,
  input logic       ram_ce,
  input logic       ram_gate_enable,
  input logic       macro_we,
  input logic [7:0] macro_addr
);

  logic [7:0] fill_last;
  bit         fill_written;

  initial fill_written = 0;

  // pins at the falling edge, for the access at the next rising edge
  always @(negedge clk) begin
    if (scan_en === 1'b0) begin
      // the macro's clock runs only in cycles of an access
      if (ram_gate_enable === 1'b1 && ram_ce !== 1'b1)
        $error("%m: macro clocked with ce %b", ram_ce);

      if (ram_ce === 1'b1 && ram_gate_enable === 1'b1 && macro_we === 1'b1) begin
        // the buffer under iteration is never written
        if (is_fill !== 1'b1) $error("%m: word %0d written while the buffer is not filling", macro_addr);

        // each word of a sweep is written once, in order (Design specification, Ingest)
        if (macro_addr != 8'd0 && !(fill_written && macro_addr == fill_last + 8'd1))
          $error("%m: word %0d written after word %0d", macro_addr, fill_last);
        fill_last = macro_addr;
        fill_written = 1;
      end
    end
  end

endmodule

module smr_table_rules (
  input logic clk,
  input logic scan_en,
  input logic ram_ce,
  input logic ram_gate_enable
);

  always @(negedge clk) begin
    if (scan_en === 1'b0 && ram_gate_enable === 1'b1 && ram_ce !== 1'b1)
      $error("%m: macro clocked with ce %b", ram_ce);
  end

endmodule

bind smr_point_buffer smr_buffer_rules u_rules (
  .clk            (clk),
  .scan_en        (scan_en),
  .is_fill        (is_fill),
  .ram_ce         (ram_ce),
  .ram_gate_enable(ram_gate_enable),
  .macro_we       (u_ram.we),
  .macro_addr     (u_ram.addr)
);

bind smr_pose_table smr_table_rules u_rules (
  .clk            (clk),
  .scan_en        (scan_en),
  .ram_ce         (ram_ce),
  .ram_gate_enable(ram_gate_enable)
);
