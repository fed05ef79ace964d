module smr #(
  parameter int ISSUE_INTERVAL = 3
) (
  input  logic         clk,
  input  logic         axi_clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,

  input  logic         pt_valid,
  input  logic [63:0]  pt_data,
  output logic         pt_ready,

  input  logic         map_valid,
  input  logic [127:0] map_data,
  output logic         map_ready,

  input  logic [15:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [15:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  output logic         irq,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // reset sequencing
  logic core_rst_req;
  logic axi_rst;
  logic core_hold;
  logic rst;

  smr_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n_async(rst_n),
    .rst_req    (core_rst_req)
  );

  smr_reset_sync u_axi_reset_sync (
    .clk        (axi_clk),
    .rst_n_async(axi_rst_n),
    .rst_req    (axi_rst)
  );

  // the core enters reset one edge after the register port has closed
  always_ff @(posedge clk) begin
    rst <= core_rst_req & core_hold;
  end

  // register port
  logic        req_valid;
  logic        req_write;
  logic [15:0] req_addr;
  logic [31:0] req_wdata;
  logic [3:0]  req_wstrb;
  logic        resp_valid;
  logic [31:0] resp_rdata;
  logic        resp_err;

  smr_axi u_axi (
    .axi_clk      (axi_clk),
    .axi_rst      (axi_rst),
    .axi_rst_n    (axi_rst_n),
    .scan_en      (scan_en),
    .core_rst_req (core_rst_req),
    .rst          (rst),
    .core_hold    (core_hold),
    .s_axi_awaddr (s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata  (s_axi_wdata),
    .s_axi_wstrb  (s_axi_wstrb),
    .s_axi_wvalid (s_axi_wvalid),
    .s_axi_wready (s_axi_wready),
    .s_axi_bresp  (s_axi_bresp),
    .s_axi_bvalid (s_axi_bvalid),
    .s_axi_bready (s_axi_bready),
    .s_axi_araddr (s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata  (s_axi_rdata),
    .s_axi_rresp  (s_axi_rresp),
    .s_axi_rvalid (s_axi_rvalid),
    .s_axi_rready (s_axi_rready),
    .req_valid    (req_valid),
    .req_write    (req_write),
    .req_addr     (req_addr),
    .req_wdata    (req_wdata),
    .req_wstrb    (req_wstrb),
    .resp_valid   (resp_valid),
    .resp_rdata   (resp_rdata),
    .resp_err     (resp_err)
  );

  // control and status
  logic               start;
  logic               release_buffer;
  logic               table_valid_set;
  logic               pose_data_we;
  logic [2:0]         pose_data_index;
  logic [31:0]        pose_data_word;
  logic               pose_write;
  logic [5:0]         pose_write_index;
  logic [143:0]       current_r;
  logic [59:0]        current_t;
  logic [1:0]         current_gate;
  logic               sums_clear;
  logic [255:0]       pose_staging;
  logic               table_valid;
  logic               buffer_held;
  logic               swap_pending;
  logic [10:0]        sweep_points;
  logic [10:0]        fill_points;
  logic               iter_busy;
  logic               start_pending;
  logic               iter_done;
  logic [15:0]        iter_cycles;
  logic               map_clearing;
  logic               map_busy;
  logic               map_clear_done;
  logic               insert_dropped;
  logic               delete_missed;
  logic [27*48-1:0]   sums;
  logic [10:0]        matched;
  logic               saturated_deskew;
  logic               saturated_transform;
  logic               saturated_jacobian;
  logic               marker_order;
  logic               point_overflow;
  logic               sweep_ready;
  logic               table_released;

  smr_regs u_regs (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .req_valid          (req_valid),
    .req_write          (req_write),
    .req_addr           (req_addr),
    .req_wdata          (req_wdata),
    .req_wstrb          (req_wstrb),
    .resp_valid         (resp_valid),
    .resp_rdata         (resp_rdata),
    .resp_err           (resp_err),
    .start              (start),
    .release_buffer     (release_buffer),
    .table_valid_set    (table_valid_set),
    .pose_data_we       (pose_data_we),
    .pose_data_index    (pose_data_index),
    .pose_data_word     (pose_data_word),
    .pose_write         (pose_write),
    .pose_write_index   (pose_write_index),
    .current_r          (current_r),
    .current_t          (current_t),
    .current_gate       (current_gate),
    .sums_clear         (sums_clear),
    .irq                (irq),
    .pose_staging       (pose_staging),
    .table_valid        (table_valid),
    .buffer_held        (buffer_held),
    .swap_pending       (swap_pending),
    .sweep_points       (sweep_points),
    .fill_points        (fill_points),
    .iter_busy          (iter_busy),
    .start_pending      (start_pending),
    .iter_done          (iter_done),
    .iter_cycles        (iter_cycles),
    .map_clearing       (map_clearing),
    .map_busy           (map_busy),
    .map_clear_done     (map_clear_done),
    .insert_dropped     (insert_dropped),
    .delete_missed      (delete_missed),
    .sums               (sums),
    .matched            (matched),
    .saturated_deskew   (saturated_deskew),
    .saturated_transform(saturated_transform),
    .saturated_jacobian (saturated_jacobian),
    .marker_order       (marker_order),
    .point_overflow     (point_overflow),
    .sweep_ready        (sweep_ready),
    .table_released     (table_released)
  );

  // pose table
  logic         pose_rd_en;
  logic [5:0]   pose_rd_addr;
  logic [255:0] pose_rd_data;

  smr_pose_table u_pose_table (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .pose_data_we    (pose_data_we),
    .pose_data_index (pose_data_index),
    .pose_data_word  (pose_data_word),
    .pose_write      (pose_write),
    .pose_write_index(pose_write_index),
    .pose_staging    (pose_staging),
    .rd_en           (pose_rd_en),
    .rd_addr         (pose_rd_addr),
    .rd_data         (pose_rd_data)
  );

  // ingest
  logic         pb_we;
  logic [7:0]   pb_addr;
  logic [255:0] pb_wdata;
  logic         fill_sel;

  smr_deskew #(
    .ISSUE_INTERVAL(ISSUE_INTERVAL)
  ) u_deskew (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .core_rst_req   (core_rst_req),
    .pt_valid       (pt_valid),
    .pt_data        (pt_data),
    .pt_ready       (pt_ready),
    .release_buffer (release_buffer),
    .table_valid_set(table_valid_set),
    .pose_rd_en     (pose_rd_en),
    .pose_rd_addr   (pose_rd_addr),
    .pose_rd_data   (pose_rd_data),
    .pb_we          (pb_we),
    .pb_addr        (pb_addr),
    .pb_wdata       (pb_wdata),
    .fill_sel       (fill_sel),
    .table_valid    (table_valid),
    .buffer_held    (buffer_held),
    .swap_pending   (swap_pending),
    .sweep_points   (sweep_points),
    .fill_points    (fill_points),
    .sweep_ready    (sweep_ready),
    .table_released (table_released),
    .marker_order   (marker_order),
    .point_overflow (point_overflow),
    .saturated      (saturated_deskew)
  );

  // point buffers
  logic         pb_rd_en;
  logic [7:0]   pb_rd_addr;
  logic [255:0] pb0_rd_data;
  logic [255:0] pb1_rd_data;
  logic [255:0] pb_rd_data;

  smr_point_buffer u_point_buffer0 (
    .clk     (clk),
    .scan_en (scan_en),
    .is_fill (~fill_sel),
    .pb_we   (pb_we),
    .pb_addr (pb_addr),
    .pb_wdata(pb_wdata),
    .rd_en   (pb_rd_en),
    .rd_addr (pb_rd_addr),
    .rd_data (pb0_rd_data)
  );

  smr_point_buffer u_point_buffer1 (
    .clk     (clk),
    .scan_en (scan_en),
    .is_fill (fill_sel),
    .pb_we   (pb_we),
    .pb_addr (pb_addr),
    .pb_wdata(pb_wdata),
    .rd_en   (pb_rd_en),
    .rd_addr (pb_rd_addr),
    .rd_data (pb1_rd_data)
  );

  assign pb_rd_data = fill_sel ? pb0_rd_data : pb1_rd_data;

  // issue and transform
  // the current pose is new from the edge that ends the start pulse
  logic        pose_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      pose_load <= 1'b0;
    end else begin
      pose_load <= start;
    end
  end

  logic        issue_valid;
  logic [59:0] issue_point;
  logic [3:0]  issue_tag;
  logic [3:0]  bank_room;
  logic        inflight_room;
  logic        retire;
  logic        moved_valid;
  logic [59:0] moved_point;
  logic [3:0]  moved_tag;

  smr_issue #(
    .ISSUE_INTERVAL(ISSUE_INTERVAL)
  ) u_issue (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .start        (start),
    .map_busy     (map_busy),
    .n_points     (sweep_points),
    .rd_en        (pb_rd_en),
    .rd_addr      (pb_rd_addr),
    .rd_data      (pb_rd_data),
    .bank_room    (bank_room),
    .inflight_room(inflight_room),
    .retire       (retire),
    .issue_valid  (issue_valid),
    .issue_point  (issue_point),
    .issue_tag    (issue_tag),
    .iter_busy    (iter_busy),
    .start_pending(start_pending),
    .iter_done    (iter_done),
    .iter_cycles  (iter_cycles)
  );

  smr_transform #(
    .ISSUE_INTERVAL(ISSUE_INTERVAL)
  ) u_transform (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .pose_load(pose_load),
    .in_valid (issue_valid),
    .in_point (issue_point),
    .in_tag   (issue_tag),
    .pose_r   (current_r),
    .pose_t   (current_t),
    .out_valid(moved_valid),
    .out_point(moved_point),
    .out_tag  (moved_tag),
    .saturated(saturated_transform)
  );

  // voxel block
  logic          probe_valid;
  logic [59:0]   probe_point;
  logic [3:0]    probe_tag;
  logic [4*33-1:0] probe_a_key;
  logic [4*8-1:0]  probe_a_row;
  logic [3:0]      probe_a_ok;
  logic [4*33-1:0] probe_b_key;
  logic [4*8-1:0]  probe_b_row;
  logic [3:0]      probe_b_ok;

  smr_voxel u_voxel (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .in_valid   (moved_valid),
    .in_point   (moved_point),
    .in_tag     (moved_tag),
    .probe_valid(probe_valid),
    .probe_point(probe_point),
    .probe_tag  (probe_tag),
    .probe_a_key(probe_a_key),
    .probe_a_row(probe_a_row),
    .probe_a_ok (probe_a_ok),
    .probe_b_key(probe_b_key),
    .probe_b_row(probe_b_row),
    .probe_b_ok (probe_b_ok)
  );

  // map banks and map manager
  logic [3:0]       hit_valid;
  logic [4*4-1:0]   hit_tag;
  logic [3:0]       hit_found;
  logic [4*60-1:0]  hit_centroid;
  logic [4*48-1:0]  hit_normal;
  logic [4*23-1:0]  hit_dist;
  logic [3:0]       hit_pop;
  logic [3:0]       cmd_valid;
  logic             cmd_delete;
  logic [7:0]       cmd_row;
  logic [30:0]      cmd_key;
  logic [26:0]      cmd_offset;
  logic [47:0]      cmd_normal;
  logic [3:0]       cmd_done;
  logic [3:0]       cmd_dropped;
  logic [3:0]       cmd_missed;
  logic [3:0]       clear_done;

  smr_map_bank #(
    .ISSUE_INTERVAL(ISSUE_INTERVAL)
  ) u_map_bank0 (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .probe_valid (probe_valid),
    .probe_point (probe_point),
    .probe_tag   (probe_tag),
    .a_key       (probe_a_key[0*33 +: 33]),
    .a_row       (probe_a_row[0*8 +: 8]),
    .a_ok        (probe_a_ok[0]),
    .b_key       (probe_b_key[0*33 +: 33]),
    .b_row       (probe_b_row[0*8 +: 8]),
    .b_ok        (probe_b_ok[0]),
    .room        (bank_room[0]),
    .hit_valid   (hit_valid[0]),
    .hit_tag     (hit_tag[0*4 +: 4]),
    .hit_found   (hit_found[0]),
    .hit_centroid(hit_centroid[0*60 +: 60]),
    .hit_normal  (hit_normal[0*48 +: 48]),
    .hit_dist    (hit_dist[0*23 +: 23]),
    .hit_pop     (hit_pop[0]),
    .cmd_valid   (cmd_valid[0]),
    .cmd_delete  (cmd_delete),
    .cmd_row     (cmd_row),
    .cmd_key     (cmd_key),
    .cmd_offset  (cmd_offset),
    .cmd_normal  (cmd_normal),
    .cmd_done    (cmd_done[0]),
    .cmd_dropped (cmd_dropped[0]),
    .cmd_missed  (cmd_missed[0]),
    .clear_done  (clear_done[0])
  );

  smr_map_bank #(
    .ISSUE_INTERVAL(ISSUE_INTERVAL)
  ) u_map_bank1 (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .probe_valid (probe_valid),
    .probe_point (probe_point),
    .probe_tag   (probe_tag),
    .a_key       (probe_a_key[1*33 +: 33]),
    .a_row       (probe_a_row[1*8 +: 8]),
    .a_ok        (probe_a_ok[1]),
    .b_key       (probe_b_key[1*33 +: 33]),
    .b_row       (probe_b_row[1*8 +: 8]),
    .b_ok        (probe_b_ok[1]),
    .room        (bank_room[1]),
    .hit_valid   (hit_valid[1]),
    .hit_tag     (hit_tag[1*4 +: 4]),
    .hit_found   (hit_found[1]),
    .hit_centroid(hit_centroid[1*60 +: 60]),
    .hit_normal  (hit_normal[1*48 +: 48]),
    .hit_dist    (hit_dist[1*23 +: 23]),
    .hit_pop     (hit_pop[1]),
    .cmd_valid   (cmd_valid[1]),
    .cmd_delete  (cmd_delete),
    .cmd_row     (cmd_row),
    .cmd_key     (cmd_key),
    .cmd_offset  (cmd_offset),
    .cmd_normal  (cmd_normal),
    .cmd_done    (cmd_done[1]),
    .cmd_dropped (cmd_dropped[1]),
    .cmd_missed  (cmd_missed[1]),
    .clear_done  (clear_done[1])
  );

  smr_map_bank #(
    .ISSUE_INTERVAL(ISSUE_INTERVAL)
  ) u_map_bank2 (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .probe_valid (probe_valid),
    .probe_point (probe_point),
    .probe_tag   (probe_tag),
    .a_key       (probe_a_key[2*33 +: 33]),
    .a_row       (probe_a_row[2*8 +: 8]),
    .a_ok        (probe_a_ok[2]),
    .b_key       (probe_b_key[2*33 +: 33]),
    .b_row       (probe_b_row[2*8 +: 8]),
    .b_ok        (probe_b_ok[2]),
    .room        (bank_room[2]),
    .hit_valid   (hit_valid[2]),
    .hit_tag     (hit_tag[2*4 +: 4]),
    .hit_found   (hit_found[2]),
    .hit_centroid(hit_centroid[2*60 +: 60]),
    .hit_normal  (hit_normal[2*48 +: 48]),
    .hit_dist    (hit_dist[2*23 +: 23]),
    .hit_pop     (hit_pop[2]),
    .cmd_valid   (cmd_valid[2]),
    .cmd_delete  (cmd_delete),
    .cmd_row     (cmd_row),
    .cmd_key     (cmd_key),
    .cmd_offset  (cmd_offset),
    .cmd_normal  (cmd_normal),
    .cmd_done    (cmd_done[2]),
    .cmd_dropped (cmd_dropped[2]),
    .cmd_missed  (cmd_missed[2]),
    .clear_done  (clear_done[2])
  );

  smr_map_bank #(
    .ISSUE_INTERVAL(ISSUE_INTERVAL)
  ) u_map_bank3 (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .probe_valid (probe_valid),
    .probe_point (probe_point),
    .probe_tag   (probe_tag),
    .a_key       (probe_a_key[3*33 +: 33]),
    .a_row       (probe_a_row[3*8 +: 8]),
    .a_ok        (probe_a_ok[3]),
    .b_key       (probe_b_key[3*33 +: 33]),
    .b_row       (probe_b_row[3*8 +: 8]),
    .b_ok        (probe_b_ok[3]),
    .room        (bank_room[3]),
    .hit_valid   (hit_valid[3]),
    .hit_tag     (hit_tag[3*4 +: 4]),
    .hit_found   (hit_found[3]),
    .hit_centroid(hit_centroid[3*60 +: 60]),
    .hit_normal  (hit_normal[3*48 +: 48]),
    .hit_dist    (hit_dist[3*23 +: 23]),
    .hit_pop     (hit_pop[3]),
    .cmd_valid   (cmd_valid[3]),
    .cmd_delete  (cmd_delete),
    .cmd_row     (cmd_row),
    .cmd_key     (cmd_key),
    .cmd_offset  (cmd_offset),
    .cmd_normal  (cmd_normal),
    .cmd_done    (cmd_done[3]),
    .cmd_dropped (cmd_dropped[3]),
    .cmd_missed  (cmd_missed[3]),
    .clear_done  (clear_done[3])
  );

  smr_map_mgr u_map_mgr (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .core_rst_req  (core_rst_req),
    .map_valid     (map_valid),
    .map_data      (map_data),
    .map_ready     (map_ready),
    .hold          (start_pending | iter_busy),
    .cmd_valid     (cmd_valid),
    .cmd_delete    (cmd_delete),
    .cmd_row       (cmd_row),
    .cmd_key       (cmd_key),
    .cmd_offset    (cmd_offset),
    .cmd_normal    (cmd_normal),
    .cmd_done      (cmd_done),
    .cmd_dropped   (cmd_dropped),
    .cmd_missed    (cmd_missed),
    .clear_done    (clear_done),
    .map_clearing  (map_clearing),
    .map_busy      (map_busy),
    .map_clear_done(map_clear_done),
    .insert_dropped(insert_dropped),
    .delete_missed (delete_missed)
  );

  // probe join and in-flight context
  logic        res_valid;
  logic [3:0]  res_tag;
  logic        res_found;
  logic [59:0] res_centroid;
  logic [47:0] res_normal;
  logic [59:0] head_point;
  logic [3:0]  head_tag;

  smr_probe #(
    .ISSUE_INTERVAL(ISSUE_INTERVAL)
  ) u_probe (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .hit_valid   (hit_valid),
    .hit_tag     (hit_tag),
    .hit_found   (hit_found),
    .hit_centroid(hit_centroid),
    .hit_normal  (hit_normal),
    .hit_dist    (hit_dist),
    .match_gate  (current_gate),
    .hit_pop     (hit_pop),
    .res_valid   (res_valid),
    .res_tag     (res_tag),
    .res_found   (res_found),
    .res_centroid(res_centroid),
    .res_normal  (res_normal)
  );

  smr_inflight #(
    .ISSUE_INTERVAL(ISSUE_INTERVAL)
  ) u_inflight (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .reserve   (issue_valid),
    .push      (moved_valid),
    .push_point(moved_point),
    .push_tag  (moved_tag),
    .pop       (res_valid),
    .head_point(head_point),
    .head_tag  (head_tag),
    .room      (inflight_room)
  );

  // normal equations
  logic        jacobian_valid;
  logic        jacobian_found;
  logic [71:0] jacobian_j;
  logic [11:0] jacobian_r;

  smr_jacobian #(
    .ISSUE_INTERVAL(ISSUE_INTERVAL)
  ) u_jacobian (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .in_valid   (res_valid),
    .in_found   (res_found),
    .in_point   (head_point),
    .in_centroid(res_centroid),
    .in_normal  (res_normal),
    .out_valid  (jacobian_valid),
    .out_found  (jacobian_found),
    .out_j      (jacobian_j),
    .out_r      (jacobian_r),
    .saturated  (saturated_jacobian)
  );

  smr_accum #(
    .ISSUE_INTERVAL(ISSUE_INTERVAL)
  ) u_accum (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .clear   (sums_clear),
    .in_valid(jacobian_valid),
    .in_found(jacobian_found),
    .in_j    (jacobian_j),
    .in_r    (jacobian_r),
    .sums    (sums),
    .matched (matched),
    .retire  (retire)
  );

`ifndef SYNTHESIS
  // armed from the first reset, as a random start state can break them
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_seen <= reset_seen | rst;
  end

  // in-flight head check
  always_ff @(posedge clk) begin
    if (!rst && reset_seen && res_valid) begin
      assert (head_tag == res_tag)
        else $error("smr: probe result tag %0d does not match in-flight head %0d", res_tag, head_tag);
    end
  end

  // the jacobian reads its inputs again in the cycle after res_valid
  assert property (@(posedge clk) disable iff (rst)
    reset_seen && res_valid |=> $stable(res_found) && $stable(res_centroid) && $stable(res_normal) && $stable(head_point))
    else $error("smr: jacobian inputs changed in the cycle after res_valid");
`endif

  // stitched after placement
  assign scan_out = '0;

endmodule
