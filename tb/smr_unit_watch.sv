// Unit-gate watch: the clock gate of the de-skew unit stays closed once the point stream has stopped.
// De-skew holds work only from a word that the stream gave it, so once pt_ready has been low for 64 edges
// every taken word has been de-skewed and written, and the unit's gate may not pass an edge. Reset, scan_en
// and the 64 edges after X2 + 1 of a core reset are allowed. Bound next to tb/smr_watch.sv by make bench-watch.
module smr_unit_watch;

  int unsigned point_ready_edge;

  initial point_ready_edge = 0;

  always @(negedge smr_tb.clk) begin
    if (smr_tb.pt_ready !== 1'b0) point_ready_edge = smr_tb.edge_n + 1;
  end

  function automatic void deskew_gate_rise(input string path);
    if (smr_tb.core_resets == 0 || smr_tb.scan_en !== 1'b0) return;
    if (smr_tb.core_in_reset || smr_tb.edge_n <= smr_tb.x21_edge + 64) return;
    if (smr_tb.edge_n > point_ready_edge + 64)
      smr_tb.err($sformatf("%s open with pt_ready low for %0d edges", path, smr_tb.edge_n - point_ready_edge));
  endfunction

endmodule

module smr_unit_gate_watch (
  input logic CLK,
  input logic ENA,
  input logic SE,
  input logic GCLK
);

  string path;
  bit    deskew;

  function automatic bit path_has(input string full, input string part);
    for (int i = 0; i + part.len() <= full.len(); i++) begin
      if (full.substr(i, i + part.len() - 1) == part) return 1;
    end
    return 0;
  endfunction

  initial begin
    path = $sformatf("%m");
    deskew = path_has(path, "dut.u_deskew.u_unit_gate.");
  end

  always @(posedge GCLK) begin
    if (deskew) smr_tb.u_unit_watch.deskew_gate_rise(path);
  end

endmodule

bind smr_tb smr_unit_watch u_unit_watch ();
bind ICGx1_ASAP7_75t_R smr_unit_gate_watch u_unit_watch (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
