module smr_regs (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  input  logic              req_valid,
  input  logic              req_write,
  input  logic [15:0]       req_addr,
  input  logic [31:0]       req_wdata,
  input  logic [3:0]        req_wstrb,
  output logic              resp_valid,
  output logic [31:0]       resp_rdata,
  output logic              resp_err,

  output logic              start,
  output logic              release_buffer,
  output logic              table_valid_set,
  output logic              pose_data_we,
  output logic [2:0]        pose_data_index,
  output logic [31:0]       pose_data_word,
  output logic              pose_write,
  output logic [5:0]        pose_write_index,
  output logic [143:0]      current_r,
  output logic [59:0]       current_t,
  output logic              sums_clear,
  output logic [1:0]        current_gate,
  output logic              irq,

  input  logic [255:0]      pose_staging,
  input  logic              table_valid,
  input  logic              buffer_held,
  input  logic              swap_pending,
  input  logic [10:0]       sweep_points,
  input  logic [10:0]       fill_points,
  input  logic              iter_busy,
  input  logic              start_pending,
  input  logic              iter_done,
  input  logic [15:0]       iter_cycles,
  input  logic              map_clearing,
  input  logic              map_busy,
  input  logic              map_clear_done,
  input  logic              insert_dropped,
  input  logic              delete_missed,
  input  logic [27*48-1:0]  sums,
  input  logic [10:0]       matched,
  input  logic              saturated_deskew,
  input  logic              saturated_transform,
  input  logic              saturated_jacobian,
  input  logic              marker_order,
  input  logic              point_overflow,
  input  logic              sweep_ready,
  input  logic              table_released
);

  localparam logic [31:0] ID_VALUE = 32'h534D_5202;

  localparam logic [6:0] WORD_ID = 7'd0;
  localparam logic [6:0] WORD_CTRL = 7'd1;
  localparam logic [6:0] WORD_STATUS = 7'd2;
  localparam logic [6:0] WORD_IRQ_STATUS = 7'd3;
  localparam logic [6:0] WORD_IRQ_ENABLE = 7'd4;
  localparam logic [6:0] WORD_ERROR = 7'd5;
  localparam logic [6:0] WORD_DROPPED_INSERTS = 7'd6;
  localparam logic [6:0] WORD_DISCARDED_POINTS = 7'd7;
  localparam logic [6:0] WORD_SWEEP_POINTS = 7'd8;
  localparam logic [6:0] WORD_FILL_POINTS = 7'd9;
  localparam logic [6:0] WORD_ITER_CYCLES = 7'd10;
  localparam logic [6:0] WORD_MATCH_GATE = 7'd11;
  localparam logic [6:0] WORD_POSE_DATA = 7'd16;
  localparam logic [6:0] WORD_POSE_WRITE = 7'd24;
  localparam logic [6:0] WORD_NEXT = 7'd32;
  localparam logic [6:0] WORD_SUM = 7'd64;
  localparam logic [6:0] WORD_MATCHED = 7'd118;
  localparam int WORDS = 119;

  function automatic logic readable(input int index);
    return (index == 0) | ((index >= 2) & (index <= 10)) | ((index >= 16) & (index < 24))
         | ((index >= 32) & (index < 44)) | ((index >= 64) & (index < WORDS));
  endfunction

  logic [6:0]   request_word;
  logic         request_aligned;
  logic         request_mapped;
  logic [6:0]   word;
  logic         write_allowed;
  logic         refused;
  logic [WORDS-1:0] read_select;
  logic [31:0]  source [WORDS];
  logic         request_new;
  logic         decode_valid;
  logic         access;
  logic         write_access;
  logic         ctrl_write;
  logic         start_ok;
  logic         release_ok;
  logic         start_accept;
  logic         release_accept;
  logic         command_rejected;
  logic         pose_write_rejected;
  logic [6:0]   error_events;
  logic [4:0]   irq_events;
  logic [31:0]  read_data;
  logic [11:0]  next_write;
  logic [15:0]  next_r [9];
  logic [19:0]  next_t [3];
  logic [6:0]   error_status;
  logic [4:0]   irq_status;
  logic [4:0]   irq_enable;
  logic [15:0]  dropped_inserts;
  logic [15:0]  discarded_points;
  logic         dropped_event;
  logic         discarded_event;
  logic         access_gclk;
  logic         decode_gclk;
  logic         current_gclk;
  logic         counter_gclk;
  logic [11:0]  next_gclk;
  logic         gate_word;
  logic         gate_taken;
  logic         gate_write;
  logic [1:0]   match_gate;
  logic         match_gate_gclk;

  // address decode
  assign request_word = req_addr[8:2];
  assign request_aligned = (req_addr[15:9] == 7'd0) & (req_addr[1:0] == 2'd0);
  assign request_mapped = request_aligned
                        & ((request_word <= WORD_ITER_CYCLES)
                         | ((request_word >= WORD_POSE_DATA) & (request_word <= WORD_POSE_WRITE))
                         | ((request_word >= WORD_NEXT) & (request_word <= WORD_NEXT + 7'd11))
                         | ((request_word >= WORD_SUM) & (request_word <= WORD_MATCHED)));

  // decode, then act and answer
  assign request_new = req_valid & ~resp_valid & ~decode_valid;
  assign access = decode_valid & req_valid;
  assign write_access = access & write_allowed;

  // the request holds until the response, so its decode is registered here first and
  // the access works from these registers alone
  smr_clock_gate u_decode_gate (
    .clk        (clk),
    .enable     (rst | request_new),
    .test_enable(scan_en),
    .gated_clk  (decode_gclk)
  );

  always_ff @(posedge decode_gclk) begin
    word <= request_word;
    write_allowed <= req_write & request_mapped & (req_wstrb == 4'hF);
    refused <= ~request_mapped | (req_write & (req_wstrb != 4'hF));
    gate_word <= request_aligned & (request_word == WORD_MATCH_GATE);
  end

  for (genvar index = 0; index < WORDS; index++) begin : g_select
    if (readable(index)) begin : g_readable
      logic selected;

      always_ff @(posedge decode_gclk) begin
        selected <= ~req_write & request_aligned & (request_word == 7'(index));
      end

      assign read_select[index] = selected;
    end else begin : g_write_only
      assign read_select[index] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      decode_valid <= 1'b0;
      resp_valid <= 1'b0;
      next_write <= '0;
    end else begin
      decode_valid <= request_new;
      if (access) begin
        resp_valid <= 1'b1;
      end else if (~req_valid) begin
        resp_valid <= 1'b0;
      end
      for (int k = 0; k < 12; k++) begin
        next_write[k] <= request_new & req_write & request_aligned & (req_wstrb == 4'hF)
                       & (request_word == WORD_NEXT + 7'(k));
      end
    end
  end

  // commands
  assign ctrl_write = write_access & (word == WORD_CTRL);
  assign start_ok = ~map_clearing & ~iter_busy & ~start_pending & buffer_held;
  assign release_ok = ~iter_busy & ~start_pending;
  assign start_accept = ctrl_write & req_wdata[0] & start_ok;
  assign release_accept = ctrl_write & req_wdata[1] & release_ok & ~start_accept;
  assign command_rejected = ctrl_write & ((req_wdata[0] & ~start_ok) | (req_wdata[1] & ~release_accept));
  assign pose_write_rejected = write_access & (word == WORD_POSE_WRITE) & table_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      start <= 1'b0;
      release_buffer <= 1'b0;
      table_valid_set <= 1'b0;
      pose_data_we <= 1'b0;
      pose_write <= 1'b0;
    end else begin
      start <= start_accept;
      release_buffer <= release_accept;
      table_valid_set <= ctrl_write & req_wdata[2];
      pose_data_we <= write_access & (word >= WORD_POSE_DATA) & (word < WORD_POSE_WRITE);
      pose_write <= write_access & (word == WORD_POSE_WRITE) & ~table_valid;
    end
  end

  // the data fields come straight from the request, which holds until the response is dropped
  assign pose_data_index = word[2:0];
  assign pose_data_word = req_wdata;
  assign pose_write_index = req_wdata[5:0];
  assign sums_clear = start;

  // next pose
  for (genvar k = 0; k < 12; k++) begin : g_next
    smr_clock_gate u_gate (
      .clk        (clk),
      .enable     (rst | next_write[k]),
      .test_enable(scan_en),
      .gated_clk  (next_gclk[k])
    );
    if (k < 9) begin : g_rotation
      logic [15:0] value;
      always_ff @(posedge next_gclk[k]) begin
        if (rst) begin
          value <= '0;
        end else begin
          value <= req_wdata[15:0];
        end
      end
      assign next_r[k] = value;
    end else begin : g_translation
      logic [19:0] value;
      always_ff @(posedge next_gclk[k]) begin
        if (rst) begin
          value <= '0;
        end else begin
          value <= req_wdata[19:0];
        end
      end
      assign next_t[k-9] = value;
    end
  end

  // the current pose loads at the edge that ends the start pulse, and issue reads no
  // point before that edge
  smr_clock_gate u_current_gate (
    .clk        (clk),
    .enable     (rst | start),
    .test_enable(scan_en),
    .gated_clk  (current_gclk)
  );

  always_ff @(posedge current_gclk) begin
    for (int k = 0; k < 9; k++) begin
      current_r[16*k +: 16] <= next_r[k];
    end
    for (int k = 0; k < 3; k++) begin
      current_t[20*k +: 20] <= next_t[k];
    end
    current_gate <= match_gate;
  end

  // correspondence gate
  // its word is decoded apart from the other mapped words, and the access takes a write with a full
  // strobe and answers every other access without error
  assign gate_write = access & gate_word & req_write & (req_wstrb == 4'hF);
  assign gate_taken = gate_word & ~(req_write & (req_wstrb != 4'hF));

  smr_clock_gate u_match_gate_gate (
    .clk        (clk),
    .enable     (rst | gate_write),
    .test_enable(scan_en),
    .gated_clk  (match_gate_gclk)
  );

  always_ff @(posedge match_gate_gclk) begin
    if (rst) begin
      match_gate <= '0;
    end else begin
      match_gate <= req_wdata[1:0];
    end
  end

  // status events
  assign error_events[0] = saturated_deskew | saturated_transform | saturated_jacobian;
  assign error_events[1] = command_rejected;
  assign error_events[2] = pose_write_rejected;
  assign error_events[3] = marker_order;
  assign error_events[4] = point_overflow;
  assign error_events[5] = insert_dropped;
  assign error_events[6] = delete_missed;
  assign irq_events = {map_clear_done, |error_events, table_released, sweep_ready, iter_done};

  // sticky bits, events win
  always_ff @(posedge clk) begin
    if (rst) begin
      error_status <= '0;
      irq_status <= '0;
      irq <= 1'b0;
    end else begin
      if (write_access & (word == WORD_ERROR)) begin
        error_status <= (error_status & ~req_wdata[6:0]) | error_events;
      end else begin
        error_status <= error_status | error_events;
      end
      if (write_access & (word == WORD_IRQ_STATUS)) begin
        irq_status <= (irq_status & ~req_wdata[4:0]) | irq_events;
      end else begin
        irq_status <= irq_status | irq_events;
      end
      irq <= |(irq_status & irq_enable);
    end
  end

  // event counters
  always_ff @(posedge clk) begin
    if (rst) begin
      dropped_event <= 1'b0;
      discarded_event <= 1'b0;
    end else begin
      dropped_event <= insert_dropped;
      discarded_event <= point_overflow;
    end
  end

  smr_clock_gate u_counter_gate (
    .clk        (clk),
    .enable     (rst | decode_valid | dropped_event | discarded_event),
    .test_enable(scan_en),
    .gated_clk  (counter_gclk)
  );

  always_ff @(posedge counter_gclk) begin
    if (rst) begin
      dropped_inserts <= '0;
      discarded_points <= '0;
    end else begin
      if (write_access & (word == WORD_DROPPED_INSERTS)) begin
        dropped_inserts <= {15'd0, dropped_event};
      end else if (dropped_event & ~&dropped_inserts) begin
        dropped_inserts <= dropped_inserts + 16'd1;
      end
      if (write_access & (word == WORD_DISCARDED_POINTS)) begin
        discarded_points <= {15'd0, discarded_event};
      end else if (discarded_event & ~&discarded_points) begin
        discarded_points <= discarded_points + 16'd1;
      end
    end
  end

  // read multiplexer
  always_comb begin
    for (int index = 0; index < WORDS; index++) begin
      source[index] = '0;
    end
    source[WORD_ID] = ID_VALUE;
    source[WORD_STATUS] = {25'd0, start_pending, map_busy, swap_pending, buffer_held,
                           table_valid, map_clearing, iter_busy};
    source[WORD_IRQ_STATUS] = {27'd0, irq_status};
    source[WORD_IRQ_ENABLE] = {27'd0, irq_enable};
    source[WORD_ERROR] = {25'd0, error_status};
    source[WORD_DROPPED_INSERTS] = {16'd0, dropped_inserts};
    source[WORD_DISCARDED_POINTS] = {16'd0, discarded_points};
    source[WORD_SWEEP_POINTS] = {21'd0, sweep_points};
    source[WORD_FILL_POINTS] = {21'd0, fill_points};
    source[WORD_ITER_CYCLES] = {16'd0, iter_cycles};
    source[WORD_MATCHED] = {21'd0, matched};
    for (int k = 0; k < 8; k++) begin
      source[WORD_POSE_DATA + 7'(k)] = pose_staging[32*k +: 32];
    end
    for (int k = 0; k < 9; k++) begin
      source[WORD_NEXT + 7'(k)] = {16'd0, next_r[k]};
    end
    for (int k = 0; k < 3; k++) begin
      source[WORD_NEXT + 7'(9 + k)] = {12'd0, next_t[k]};
    end
    for (int k = 0; k < 27; k++) begin
      source[WORD_SUM + 7'(2 * k)] = sums[48*k +: 32];
      source[WORD_SUM + 7'(2 * k + 1)] = {{16{sums[48*k+47]}}, sums[48*k+32 +: 16]};
    end
  end

  // the gate register is selected without the read qualifier, since the read data of a
  // write is never returned
  always_comb begin
    read_data = '0;
    for (int index = 0; index < WORDS; index++) begin
      read_data = read_data | (source[index] & {32{read_select[index]}});
    end
    read_data[1:0] = read_data[1:0] | (match_gate & {2{gate_word}});
  end

  // response and interrupt enable
  smr_clock_gate u_access_gate (
    .clk        (clk),
    .enable     (rst | decode_valid),
    .test_enable(scan_en),
    .gated_clk  (access_gclk)
  );

  always_ff @(posedge access_gclk) begin
    if (rst) begin
      irq_enable <= '0;
      resp_rdata <= '0;
      resp_err <= 1'b0;
    end else if (access) begin
      if (write_access & (word == WORD_IRQ_ENABLE)) begin
        irq_enable <= req_wdata[4:0];
      end
      resp_rdata <= read_data;
      resp_err <= refused & ~gate_taken;
    end
  end

endmodule
