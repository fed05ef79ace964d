module smr_watch;

  // each cell watch below reports here, known by its instance path under dut
  localparam int GATE_OTHER = 0;
  localparam int GATE_TRANSFORM = 1;
  localparam int GATE_SLAVE = 2;
  localparam int GATE_BANK_READ = 3;
  localparam int GATE_BANK_NEXT = 4;

  int unsigned start_write_edge;
  int unsigned axi_active_edge;
  int unsigned bank_read_edge [4];
  int unsigned bank_next_edge [4];
  int unsigned fill_last [2];
  bit          fill_written [2];

  initial begin
    start_write_edge = 0;
    axi_active_edge = 0;
    for (int k = 0; k < 4; k++) begin
      bank_read_edge[k] = 0;
      bank_next_edge[k] = 0;
    end
    for (int k = 0; k < 2; k++) begin
      fill_last[k] = 0;
      fill_written[k] = 0;
    end
  end

  function automatic string cell_path(input string full);
    for (int i = 0; i + 4 <= full.len(); i++) begin
      if (full.substr(i, i + 3) == "dut.") return full.substr(i + 4, full.len() - 1);
    end
    return full;
  endfunction

  function automatic bit path_has(input string path, input string part);
    for (int i = 0; i + part.len() <= path.len(); i++) begin
      if (path.substr(i, i + part.len() - 1) == part) return 1;
    end
    return 0;
  endfunction

  function automatic int gate_kind(input string path);
    if (path.len() > 12 && path.substr(0, 11) == "u_transform.") return GATE_TRANSFORM;
    if (path.len() > 6 && path.substr(0, 5) == "u_axi.") return GATE_SLAVE;
    if (path_has(path, "u_map_bank") && path_has(path, "u_gate_read")) return GATE_BANK_READ;
    if (path_has(path, "u_map_bank") && (path_has(path, "u_gate_near") || path_has(path, "u_gate_pend")))
      return GATE_BANK_NEXT;
    return GATE_OTHER;
  endfunction

  function automatic int bank_of(input string path);
    for (int k = 0; k < 4; k++) begin
      if (path_has(path, $sformatf("u_map_bank%0d", k))) return k;
    end
    return -1;
  endfunction

  // from E2 until X2 + 1, which covers the core's own reset
  function automatic bit core_reset_edge(input int unsigned n);
    return smr_tb.core_in_reset || n <= smr_tb.x21_edge;
  endfunction

  // every gated clock rises with clk (Design specification, Clocks and resets)
  function automatic void gate_rise(input int kind, input int bank, input string path);
    if (smr_tb.core_resets == 0) return;
    if (smr_tb.clk !== 1'b1) smr_tb.err($sformatf("gated clock of %s rose while clk was low", path));
    if (smr_tb.scan_en !== 1'b0) return;
    case (kind)
      // no iteration before the first START after a core reset
      GATE_TRANSFORM: begin
        if (!core_reset_edge(smr_tb.edge_n) && start_write_edge <= smr_tb.x21_edge)
          smr_tb.err($sformatf("%s open after the core reset with no START written", path));
      end
      // the slave's gates open only for a transaction or its own reset
      GATE_SLAVE: begin
        if (smr_tb.axi_resets != 0 && !smr_tb.axi_in_reset && smr_tb.edge_n > smr_tb.ax2_edge + 4 && smr_tb.edge_n > axi_active_edge + 4)
          smr_tb.err($sformatf("%s open with the register port idle", path));
      end
      GATE_BANK_READ: if (bank >= 0) bank_read_edge[bank] = smr_tb.edge_n;
      GATE_BANK_NEXT: if (bank >= 0) bank_next_edge[bank] = smr_tb.edge_n;
      default: ;
    endcase
  endfunction

  // macro pins at the falling edge, for the access at the next rising edge
  function automatic void buffer_access(input int buffer, input logic ce, input logic we, input logic [7:0] addr);
    if (smr_tb.core_resets == 0 || ce !== 1'b1 || we !== 1'b1) return;
    // each word of a sweep is written once, in order (Design specification, Ingest)
    if (!core_reset_edge(smr_tb.edge_n + 1) && addr != 8'd0 && !(fill_written[buffer] && addr == fill_last[buffer][7:0] + 8'd1))
      smr_tb.err($sformatf("point buffer %0d word %0d written after word %0d", buffer, addr, fill_last[buffer]));
    fill_last[buffer] = addr;
    fill_written[buffer] = 1;
  endfunction

  function automatic void table_access(input logic ce, input logic we);
    if (smr_tb.core_resets == 0 || ce !== 1'b1 || we !== 1'b1) return;
    if (core_reset_edge(smr_tb.edge_n + 1) && !smr_tb.r_wait && smr_tb.edge_n + 1 > smr_tb.r_edge + 2)
      smr_tb.err("pose table written while the core is in reset");
  endfunction

  always @(negedge smr_tb.clk) begin
    if (smr_tb.s_axi_awvalid || smr_tb.s_axi_wvalid || smr_tb.s_axi_arvalid || smr_tb.s_axi_bvalid || smr_tb.s_axi_rvalid)
      axi_active_edge = smr_tb.edge_n + 1;
    if (smr_tb.s_axi_awvalid && smr_tb.s_axi_wvalid && smr_tb.s_axi_awready === 1'b1 && smr_tb.s_axi_awaddr == 16'h004 && smr_tb.s_axi_wdata[0])
      start_write_edge = smr_tb.edge_n + 1;

    // a bank's read stage holds a probe in its data cycle, which the near-surfel stage takes,
    // or a waiting point, whose second probe the pending stage takes
    for (int k = 0; k < 4; k++) begin
      if (bank_read_edge[k] == smr_tb.edge_n && bank_next_edge[k] != smr_tb.edge_n && !core_reset_edge(smr_tb.edge_n) && smr_tb.scan_en === 1'b0)
        smr_tb.err($sformatf("read stage of map bank %0d clocked with no probe", k));
    end
  end

endmodule

module smr_gate_watch (
  input logic CLK,
  input logic ENA,
  input logic SE,
  input logic GCLK
);

  string path;
  int    kind;
  int    bank;

  initial begin
    path = smr_tb.u_watch.cell_path($sformatf("%m"));
    kind = smr_tb.u_watch.gate_kind(path);
    bank = smr_tb.u_watch.bank_of(path);
  end

  always @(posedge GCLK) smr_tb.u_watch.gate_rise(kind, bank, path);

endmodule

module smr_buffer_watch (
  input logic       clk,
  input logic       ce_in,
  input logic       we_in,
  input logic [7:0] addr_in
);

  string path;
  int    buffer;

  initial begin
    path = smr_tb.u_watch.cell_path($sformatf("%m"));
    buffer = smr_tb.u_watch.path_has(path, "u_point_buffer0") ? 0 : (smr_tb.u_watch.path_has(path, "u_point_buffer1") ? 1 : -1);
  end

  always @(negedge clk) begin
    if (buffer >= 0) smr_tb.u_watch.buffer_access(buffer, ce_in, we_in, addr_in);
  end

endmodule

module smr_table_watch (
  input logic clk,
  input logic ce_in,
  input logic we_in
);

  always @(negedge clk) smr_tb.u_watch.table_access(ce_in, we_in);

endmodule

bind smr_tb smr_watch u_watch ();
bind ICGx1_ASAP7_75t_R smr_gate_watch u_watch (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
bind fakeram7_256x256 smr_buffer_watch u_watch (.clk(clk), .ce_in(ce_in), .we_in(we_in), .addr_in(addr_in));
bind fakeram7_64x256 smr_table_watch u_watch (.clk(clk), .ce_in(ce_in), .we_in(we_in));
