module smr_deskew #(
  parameter int ISSUE_INTERVAL = 2
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         core_rst_req,

  input  logic         pt_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  pt_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         pt_ready,

  input  logic         release_buffer,
  input  logic         table_valid_set,

  output logic         pose_rd_en,
  output logic [5:0]   pose_rd_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0] pose_rd_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic         pb_we,
  output logic [7:0]   pb_addr,
  output logic [255:0] pb_wdata,
  output logic         fill_sel,

  output logic         table_valid,
  output logic         buffer_held,
  output logic         swap_pending,
  output logic [10:0]  sweep_points,
  output logic [10:0]  fill_points,

  output logic         sweep_ready,
  output logic         table_released,
  output logic         marker_order,
  output logic         point_overflow,
  output logic         saturated
);

  typedef enum logic [2:0] {
    S_RUN,
    S_DRAIN,
    S_READ,
    S_ENTRY,
    S_DIFF,
    S_INTERP,
    S_END_DRAIN,
    S_END_FINISH
  } state_t;

  localparam int GAP_BITS = $clog2(ISSUE_INTERVAL);

  state_t        state;
  logic          pt_ready_reg;
  logic          accept;
  logic          head_valid;
  logic          skid_valid;
  logic [61:0]   head_word;
  logic [61:0]   skid_word;
  logic [61:0]   port_word;
  logic          head_load;
  logic          head_from_skid;
  logic          skid_load;
  logic          head_valid_next;
  logic          skid_valid_next;
  logic          head_marker;
  logic          head_end;
  logic [9:0]    head_substep;
  logic          end_pending;
  logic          end_pending_next;
  logic          table_valid_next;
  logic          swap_pending_next;
  logic          finish;
  logic          want_swap;
  logic          swap;
  logic          pop;
  logic          feed;
  logic          discard;
  logic          feed_valid;
  logic [59:0]   feed_point;
  logic [3:0]    feed_tag;
  logic [10:0]   taken_points;
  logic [GAP_BITS-1:0] gap;
  logic [1:0]    inflight;
  logic          drained;
  logic          pose_stale;
  logic [9:0]    substep;
  logic [5:0]    entry_next;
  logic [203:0]  pose;
  logic [203:0]  pose_interp;
  logic [3:0]    fraction;
  logic          out_valid;
  logic [59:0]   out_point;
  logic [3:0]    out_tag;
  logic          busy;
  logic          unit_gclk;
  logic          head_gclk;
  logic          skid_gclk;
  logic          feed_gclk;
  logic          pose_gclk;
  logic          diff_gclk;
  logic          write_gclk;
  logic          read_gclk;
  logic [3:0]    slot_gclk;

  // port word
  assign port_word = {pt_data[63], pt_data[62], pt_data[59:0]};
  assign accept = pt_valid & pt_ready;
  assign pt_ready = pt_ready_reg & ~core_rst_req & ~rst;

  assign head_marker = head_word[61];
  assign head_end = head_word[60];
  assign head_substep = head_word[9:0];

  // two-word queue behind a registered ready, which also drops for the edge after every
  // transfer to keep the port at one word every two edges
  assign head_load = ~head_valid | pop;
  assign head_from_skid = head_load & skid_valid;
  assign skid_load = accept & ~(head_load & ~skid_valid);
  assign head_valid_next = head_load ? (skid_valid | accept) : 1'b1;
  assign skid_valid_next = head_load ? (skid_valid & accept) : (skid_valid | accept);

  // table and buffer ownership
  assign finish = (state == S_END_FINISH);
  assign want_swap = finish | swap_pending;
  assign swap = want_swap & ~(buffer_held & ~release_buffer);
  assign table_valid_next = (table_valid | table_valid_set) & ~finish;
  assign swap_pending_next = want_swap & ~swap;
  assign end_pending_next = (end_pending | (accept & pt_data[63] & pt_data[62])) & ~finish;

  always_ff @(posedge clk) begin
    if (rst) begin
      pt_ready_reg <= 1'b0;
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      end_pending <= 1'b0;
      table_valid <= 1'b0;
      swap_pending <= 1'b0;
      buffer_held <= 1'b0;
      fill_sel <= 1'b0;
      sweep_points <= '0;
      sweep_ready <= 1'b0;
    end else begin
      pt_ready_reg <= ~accept & table_valid_next & ~swap_pending_next & ~end_pending_next
                    & ~(head_valid_next & skid_valid_next);
      head_valid <= head_valid_next;
      skid_valid <= skid_valid_next;
      end_pending <= end_pending_next;
      table_valid <= table_valid_next;
      swap_pending <= swap_pending_next;
      sweep_ready <= swap;
      if (swap) begin
        fill_sel <= ~fill_sel;
        buffer_held <= 1'b1;
        sweep_points <= fill_points;
      end else if (release_buffer) begin
        buffer_held <= 1'b0;
      end
    end
  end

  // coarse gate
  assign busy = pt_ready_reg | head_valid | skid_valid | (state != S_RUN) | (inflight != 2'd0);

  smr_clock_gate u_unit_gate (
    .clk        (clk),
    .enable     (rst | busy),
    .test_enable(scan_en),
    .gated_clk  (unit_gclk)
  );

  smr_clock_gate u_head_gate (
    .clk        (unit_gclk),
    .enable     (rst | pt_ready_reg | skid_valid),
    .test_enable(scan_en),
    .gated_clk  (head_gclk)
  );

  smr_clock_gate u_skid_gate (
    .clk        (unit_gclk),
    .enable     (rst | pt_ready_reg),
    .test_enable(scan_en),
    .gated_clk  (skid_gclk)
  );

  always_ff @(posedge head_gclk) begin
    if (head_from_skid) begin
      head_word <= skid_word;
    end else if (head_load) begin
      head_word <= port_word;
    end
  end

  always_ff @(posedge skid_gclk) begin
    if (skid_load) begin
      skid_word <= port_word;
    end
  end

  // head word
  assign drained = (inflight == 2'd0);
  assign pop = (state == S_RUN) & head_valid & table_valid & ~swap_pending
             & (head_marker | (~pose_stale & (taken_points[10] | (gap == '0))));
  assign feed = pop & ~head_marker & ~taken_points[10];
  assign discard = pop & ~head_marker & taken_points[10];

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= S_RUN;
      substep <= '0;
      pose_stale <= 1'b1;
      taken_points <= '0;
      gap <= '0;
      feed_valid <= 1'b0;
      pose_rd_en <= 1'b0;
      marker_order <= 1'b0;
      point_overflow <= 1'b0;
      table_released <= 1'b0;
    end else begin
      feed_valid <= feed;
      point_overflow <= discard;
      marker_order <= pop & head_marker & ~head_end & (head_substep < substep);
      table_released <= finish;
      if (feed) begin
        taken_points <= taken_points + 11'd1;
        gap <= GAP_BITS'(ISSUE_INTERVAL - 1);
      end else if (gap != '0) begin
        gap <= gap - 1'b1;
      end
      pose_rd_en <= 1'b0;

      case (state)
        S_RUN: begin
          if (pop & head_marker & head_end) begin
            state <= S_END_DRAIN;
          end else if (pop & head_marker) begin
            substep <= head_substep;
            state <= S_DRAIN;
          end else if (head_valid & table_valid & ~swap_pending & ~head_marker & pose_stale) begin
            state <= S_DRAIN;
          end
        end
        S_DRAIN: begin
          if (drained) begin
            pose_rd_en <= 1'b1;
            state <= S_READ;
          end
        end
        S_READ: begin
          pose_rd_en <= 1'b1;
          state <= S_ENTRY;
        end
        S_ENTRY: begin
          state <= S_DIFF;
        end
        S_DIFF: begin
          state <= S_INTERP;
        end
        S_INTERP: begin
          pose_stale <= 1'b0;
          state <= S_RUN;
        end
        S_END_DRAIN: begin
          if (drained & ~pb_we) begin
            state <= S_END_FINISH;
          end
        end
        S_END_FINISH: begin
          substep <= '0;
          pose_stale <= 1'b1;
          taken_points <= '0;
          state <= S_RUN;
        end
        default: begin
          state <= S_RUN;
        end
      endcase
    end
  end

  // pose table reads, entry 64 is entry 63
  assign entry_next = (substep[9:4] == 6'd63) ? 6'd63 : substep[9:4] + 6'd1;

  smr_clock_gate u_read_gate (
    .clk        (unit_gclk),
    .enable     (rst | (state == S_DRAIN) | (state == S_READ)),
    .test_enable(scan_en),
    .gated_clk  (read_gclk)
  );

  always_ff @(posedge read_gclk) begin
    pose_rd_addr <= (state == S_READ) ? entry_next : substep[9:4];
    fraction <= substep[3:0];
  end

  // pose interpolation
  smr_clock_gate u_pose_gate (
    .clk        (unit_gclk),
    .enable     (rst | (state == S_ENTRY) | (state == S_INTERP)),
    .test_enable(scan_en),
    .gated_clk  (pose_gclk)
  );

  smr_clock_gate u_diff_gate (
    .clk        (unit_gclk),
    .enable     (rst | (state == S_DIFF)),
    .test_enable(scan_en),
    .gated_clk  (diff_gclk)
  );

  for (genvar k = 0; k < 12; k++) begin : g_term
    localparam int W = (k < 9) ? 16 : 20;
    localparam int LSB = (k < 9) ? 16 * k : 144 + 20 * (k - 9);

    logic [W-1:0] base;
    logic [W-1:0] target;
    logic [W:0]   diff;
    logic [W+5:0] scaled;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [W+5:0] total;
    /* verilator lint_on UNUSEDSIGNAL */
    logic         negative;

    assign base = pose[LSB +: W];
    assign target = pose_rd_data[LSB +: W];

    always_ff @(posedge diff_gclk) begin
      diff <= {target[W-1], target} - {base[W-1], base};
    end

    // rnd(diff * f, 4) is folded into one sum with the base shifted up by four bits
    assign scaled = $signed(diff) * $signed({1'b0, fraction});
    assign negative = diff[W] & (fraction != 4'd0);
    assign total = {{2{base[W-1]}}, base, 4'd0} + scaled + {{(W + 2){1'b0}}, ~negative, {3{negative}}};
    assign pose_interp[LSB +: W] = total[W+3:4];
  end

  always_ff @(posedge pose_gclk) begin
    if (state == S_ENTRY) begin
      pose <= pose_rd_data[203:0];
    end else begin
      pose <= pose_interp;
    end
  end

  // rotation and translation
  smr_clock_gate u_feed_gate (
    .clk        (unit_gclk),
    .enable     (rst | head_valid),
    .test_enable(scan_en),
    .gated_clk  (feed_gclk)
  );

  always_ff @(posedge feed_gclk) begin
    if (feed) begin
      feed_point <= head_word[59:0];
      feed_tag <= taken_points[3:0];
    end
  end

  smr_transform #(
    .ISSUE_INTERVAL(ISSUE_INTERVAL)
  ) u_transform (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .in_valid (feed_valid),
    .in_point (feed_point),
    .in_tag   (feed_tag),
    .pose_r   (pose[143:0]),
    .pose_t   (pose[203:144]),
    .out_valid(out_valid),
    .out_point(out_point),
    .out_tag  (out_tag),
    .saturated(saturated)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      inflight <= '0;
    end else begin
      inflight <= inflight + {1'b0, feed} - {1'b0, out_valid};
    end
  end

  // fill-buffer packing
  for (genvar j = 0; j < 4; j++) begin : g_slot
    logic [59:0] point;

    smr_clock_gate u_gate (
      .clk        (unit_gclk),
      .enable     (rst | (out_valid & (fill_points[1:0] == 2'(j)))),
      .test_enable(scan_en),
      .gated_clk  (slot_gclk[j])
    );

    always_ff @(posedge slot_gclk[j]) begin
      point <= out_point;
    end

    assign pb_wdata[64*j +: 64] = {4'd0, point};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_points <= '0;
      pb_we <= 1'b0;
    end else begin
      if (out_valid) begin
        fill_points <= fill_points + 11'd1;
      end else if (swap) begin
        fill_points <= '0;
      end
      pb_we <= (out_valid & (fill_points[1:0] == 2'd3))
             | ((state == S_END_DRAIN) & drained & ~pb_we & (fill_points[1:0] != 2'd0));
    end
  end

  smr_clock_gate u_write_gate (
    .clk        (unit_gclk),
    .enable     (rst | out_valid | (state == S_END_DRAIN)),
    .test_enable(scan_en),
    .gated_clk  (write_gclk)
  );

  always_ff @(posedge write_gclk) begin
    pb_addr <= fill_points[9:2];
  end

  // internal checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      if (out_valid) begin
        assert (out_tag == fill_points[3:0])
          else $error("deskew: transform output out of order");
        assert (inflight != 2'd0)
          else $error("deskew: transform output with nothing in flight");
      end
      if (accept) begin
        assert (!(head_valid & skid_valid & ~pop))
          else $error("deskew: input queue overflow");
      end
    end
  end

endmodule
