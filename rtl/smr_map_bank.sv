module smr_map_bank #(
    parameter int ISSUE_INTERVAL = 2
) (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,
    input  logic         probe_valid,
    input  logic [59:0]  probe_point,
    input  logic [3:0]   probe_tag,
    input  logic [32:0]  a_key,
    input  logic [7:0]   a_row,
    input  logic         a_ok,
    input  logic [32:0]  b_key,
    input  logic [7:0]   b_row,
    input  logic         b_ok,
    output logic         room,
    output logic         hit_valid,
    output logic [3:0]   hit_tag,
    output logic         hit_found,
    output logic [59:0]  hit_centroid,
    output logic [47:0]  hit_normal,
    output logic [22:0]  hit_dist,
    input  logic         hit_pop,
    input  logic         cmd_valid,
    input  logic         cmd_delete,
    input  logic [7:0]   cmd_row,
    input  logic [30:0]  cmd_key,
    input  logic [26:0]  cmd_offset,
    input  logic [47:0]  cmd_normal,
    output logic         cmd_done,
    output logic         cmd_dropped,
    output logic         cmd_missed,
    output logic         clear_done
);

    // room keeps space for the points that issue can send before it sees a new count
    localparam int TRANSIT = (4 + ISSUE_INTERVAL) / ISSUE_INTERVAL;
    // a point holds its entry for five cycles up to hit_pop, so full rate needs TRANSIT + 3
    // entries at an interval of 2 and TRANSIT + 2 at 3, where one more lets a bank catch up
    // after a spill without stalling issue
    localparam int DEPTH = ISSUE_INTERVAL == 2 ? 6 : 5;
    localparam int COUNT_BITS = $clog2(DEPTH + 1);
    localparam int PROBE_BITS = 69;
    localparam int RESULT_BITS = 99;

    localparam logic [1:0] IDLE = 2'd0;
    localparam logic [1:0] READ = 2'd1;
    localparam logic [1:0] DATA = 2'd2;

    localparam logic [1:0] HOME = 2'd0;
    localparam logic [1:0] NEXT = 2'd1;
    localparam logic [1:0] HOME_AGAIN = 2'd2;

    localparam logic [1:0] PEND_INSERT = 2'd0;
    localparam logic [1:0] PEND_RAISE = 2'd1;
    localparam logic [1:0] PEND_LOWER = 2'd2;

    logic clk_unit;
    logic clk_read;
    logic clk_pend;
    logic clk_near;

    logic [COUNT_BITS-1:0] held;
    logic [COUNT_BITS-1:0] waiting;
    logic [COUNT_BITS-1:0] held_next;
    logic [DEPTH-1:0] write_slot;
    logic [DEPTH-1:0] start_slot;
    logic [DEPTH-1:0] hit_slot;
    logic [DEPTH-1:0] done;
    logic commit_valid;
    logic [DEPTH-1:0] commit_slot;
    logic [1:0] bank_bits;

    logic read_valid;
    logic read_macro;
    logic read_first;
    logic read_b;
    logic read_next_row;
    logic read_then_b;
    logic [DEPTH-1:0] read_slot;
    logic [10:0] read_kz;
    logic [26:0] read_offsets;
    logic read_x_voxel;
    logic read_y_voxel;
    logic [7:0] read_row_next;

    logic [10:0] pend_kz;
    logic [7:0] pend_row;
    logic [7:0] pend_row_next;

    logic clk_command;
    logic [1:0] state;
    logic [1:0] phase;
    logic [1:0] pend;
    logic home_free;
    logic clearing;
    logic [7:0] clear_row;
    logic engine_active;

    logic go_b;
    logic start;
    logic reissue;
    logic last;
    logic probe_ce;
    logic [7:0] probe_addr;
    logic [255:0] rdata;

    // clock gates
    smr_clock_gate u_gate_unit (
        .clk        (clk),
        .enable     (rst | probe_valid | (held != '0)),
        .test_enable(scan_en),
        .gated_clk  (clk_unit)
    );

    smr_clock_gate u_gate_command (
        .clk        (clk),
        .enable     (rst | clearing | cmd_valid | (state != IDLE) | cmd_done),
        .test_enable(scan_en),
        .gated_clk  (clk_command)
    );

    assign engine_active = clearing | (state != IDLE);

    smr_clock_gate u_gate_read (
        .clk        (clk_unit),
        .enable     (rst | read_valid | (waiting != '0)),
        .test_enable(scan_en),
        .gated_clk  (clk_read)
    );

    smr_clock_gate u_gate_pend (
        .clk        (clk_unit),
        .enable     (rst | ((waiting != '0) & ~(read_valid & read_then_b))),
        .test_enable(scan_en),
        .gated_clk  (clk_pend)
    );

    smr_clock_gate u_gate_near (
        .clk        (clk_unit),
        .enable     (rst | read_valid),
        .test_enable(scan_en),
        .gated_clk  (clk_near)
    );

    // probe entry as written by the voxel stage
    logic [19:0] probe_key_xy;
    logic [26:0] probe_offsets;
    logic probe_x_voxel;
    logic probe_y_voxel;
    logic [PROBE_BITS-1:0] probe_word;

    assign probe_key_xy = {a_key[21:12], a_key[10:1]};
    assign probe_offsets = {probe_point[48:40], probe_point[28:20], probe_point[8:0]};
    assign probe_x_voxel = probe_point[9] == a_key[0];
    assign probe_y_voxel = probe_point[29] == a_key[11];
    assign probe_word = {probe_y_voxel, probe_x_voxel, probe_offsets, b_ok, a_ok, b_row, a_row, b_key[32:22], a_key[32:22]};

    // entries, whose probe fields the result overwrites once the point has started
    logic [23:0] entry_common [DEPTH];
    logic [RESULT_BITS-1:0] entry_word [DEPTH];
    logic [RESULT_BITS-1:0] result_word;

    for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
        logic clk_common;
        logic clk_word;
        logic fill;
        logic [23:0] common;
        logic [RESULT_BITS-1:0] word;

        assign fill = probe_valid & write_slot[slot];

        smr_clock_gate u_gate_common (
            .clk        (clk_unit),
            .enable     (rst | fill),
            .test_enable(scan_en),
            .gated_clk  (clk_common)
        );

        smr_clock_gate u_gate_word (
            .clk        (clk_unit),
            .enable     (rst | fill | (commit_valid & commit_slot[slot])),
            .test_enable(scan_en),
            .gated_clk  (clk_word)
        );

        always_ff @(posedge clk_common) begin
            common <= {probe_tag, probe_key_xy};
        end

        always_ff @(posedge clk_word) begin
            word <= fill ? {result_word[RESULT_BITS-1:PROBE_BITS], probe_word} : result_word;
        end

        assign entry_common[slot] = common;
        assign entry_word[slot] = word;
    end

    // head of the waiting points
    logic [PROBE_BITS-1:0] head_word;
    logic [19:0] head_key_xy;
    logic [10:0] head_a_kz;
    logic [10:0] head_b_kz;
    logic [7:0] head_a_row;
    logic [7:0] head_b_row;
    logic head_a_ok;
    logic head_b_ok;
    logic [26:0] head_offsets;
    logic head_x_voxel;
    logic head_y_voxel;

    always_comb begin
        head_word = '0;
        head_key_xy = '0;
        for (int slot = 0; slot < DEPTH; slot++) begin
            head_word = head_word | (entry_word[slot][PROBE_BITS-1:0] & {PROBE_BITS{start_slot[slot]}});
            head_key_xy = head_key_xy | (entry_common[slot][19:0] & {20{start_slot[slot]}});
        end
    end

    assign {head_y_voxel, head_x_voxel, head_offsets, head_b_ok, head_a_ok, head_b_row, head_a_row, head_b_kz, head_a_kz} = head_word;

    // tag compare on the word read last cycle, each slot with its own copy of the key,
    // which the placer can put beside that slot's read data pins
    logic [1:0] match;
    logic [1:0] spill;
    logic found_here;

    assign spill = rdata[127:126];

    for (genvar slot = 0; slot < 2; slot++) begin : g_match
        logic [30:0] key_tag;

        always_ff @(posedge clk_read) begin
            if (~reissue) begin
                key_tag[30:20] <= go_b ? pend_kz : head_a_kz;
            end
            if (~reissue & ~go_b) begin
                key_tag[19:0] <= head_key_xy;
            end
        end

        assign match[slot] = rdata[128*slot] & (rdata[128*slot + 1 +: 31] == key_tag);
    end

    assign found_here = read_macro & (|match);
    assign reissue = read_valid & read_macro & ~read_next_row & ~(|match) & (spill != 2'd0);
    assign go_b = read_valid & read_then_b;
    assign start = (waiting != '0) & ~go_b & ~reissue;
    assign last = read_valid & ~reissue & ~read_then_b;

    // row choice, closed in one cycle from the read data
    assign probe_ce = reissue | go_b | (start & head_a_ok);
    assign probe_addr = reissue ? read_row_next : (go_b ? pend_row : head_a_row);

    // the command fields from the map manager cross the die, so the slice takes its own copy
    // of those on the read-modify-write loop in the cycle of cmd_valid, before the first read
    logic clk_local;
    logic [30:0] local_key;
    logic [7:0] local_row;
    logic [7:0] local_row_next;
    logic local_delete;

    smr_clock_gate u_gate_local (
        .clk        (clk_command),
        .enable     (rst | cmd_valid),
        .test_enable(scan_en),
        .gated_clk  (clk_local)
    );

    always_ff @(posedge clk_local) begin
        local_key <= cmd_key;
        local_row <= cmd_row;
        local_row_next <= cmd_row + 8'd1;
        local_delete <= cmd_delete;
    end

    // map command on the word read last cycle, written back in the same cycle
    logic [1:0] cmd_match;
    logic found;
    logic found_slot;
    logic free;
    logic free_slot;
    logic spill_zero;
    logic at_home;
    logic at_next;
    logic at_again;
    logic go_next;
    logic back_home;
    logic write_home;
    logic write_next;
    logic write;
    logic missed;
    logic dropped;
    logic finish;
    logic change;
    logic target;

    // a compare of its own keeps the command key off the probe loop
    for (genvar slot = 0; slot < 2; slot++) begin : g_cmd_match
        assign cmd_match[slot] = rdata[128*slot] & (rdata[128*slot + 1 +: 31] == local_key);
    end

    assign found = |cmd_match;
    assign found_slot = ~cmd_match[0];
    assign free = ~rdata[0] | ~rdata[128];
    assign free_slot = rdata[0];
    assign spill_zero = spill == 2'd0;

    assign at_home = (state == DATA) & (phase == HOME);
    assign at_next = (state == DATA) & (phase == NEXT);
    assign at_again = (state == DATA) & (phase == HOME_AGAIN);

    assign write_home = at_home & (found | (spill_zero & ~local_delete & free));
    assign go_next = at_home & ~found & ~(spill_zero & (local_delete | free));
    assign write_next = at_next & (found | (~local_delete & ~home_free & free));
    assign back_home = at_next & ~found & ~local_delete & home_free;
    assign missed = (at_home | at_next) & ~found & local_delete & (at_next | spill_zero);
    assign dropped = at_next & ~found & ~local_delete & ~home_free & ~free;
    assign write = write_home | write_next | at_again;
    assign finish = write_home | (write_next & found & ~local_delete) | at_again | missed | dropped;

    // new slot contents, spill count moved only on the second visit to the home row
    logic [127:0] surfel;
    logic [1:0] slot_keep;
    logic [1:0] slot_fill;
    logic raise;
    logic lower;
    logic [127:0] slot_out [2];
    logic [1:0] spill_out;

    assign surfel = {16'd0, cmd_normal, 5'd0, cmd_offset, local_key, 1'b1};
    assign change = write_home | write_next | (at_again & (pend == PEND_INSERT));
    assign target = (found & ~at_again) ? found_slot : free_slot;
    assign raise = at_again & (pend == PEND_RAISE);
    assign lower = at_again & (pend == PEND_LOWER);

    for (genvar slot = 0; slot < 2; slot++) begin : g_slot
        assign slot_keep[slot] = ~clearing & ~(change & (target == 1'(slot)));
        assign slot_fill[slot] = ~clearing & change & (target == 1'(slot)) & ~local_delete;
        assign slot_out[slot] = (rdata[128*slot +: 128] & {128{slot_keep[slot]}}) | (surfel & {128{slot_fill[slot]}});
    end

    assign spill_out = (spill & {2{~clearing & ~raise & ~lower}})
                     | ((spill + 2'd1) & {2{raise}})
                     | ((spill - 2'd1) & {2{lower}});

    // macro port, owned by the command engine while it is active
    logic engine_ce;
    logic [7:0] engine_addr;

    assign engine_ce = clearing | (state == READ) | write | go_next | back_home;
    assign engine_addr = clearing ? clear_row : ((go_next | write_next) ? local_row_next : local_row);

    // the macro's own clock gate opens on registers alone, with no logic from the read data, since a
    // spill reissue closes the bank loop in one cycle and that path may not end at the gate: a probe
    // waiting, a read in the cycle before (a reissue and probe b follow only from one), the command
    // engine active or clearing, and reset
    logic ram_ce;
    logic ram_gate_enable;
    logic clk_ram;

    assign ram_ce = engine_active ? engine_ce & ~rst : probe_ce;
    assign ram_gate_enable = rst | (waiting != '0) | read_valid | clearing | (state != IDLE);

    smr_clock_gate u_gate_ram (
        .clk        (clk),
        .enable     (ram_gate_enable),
        .test_enable(scan_en),
        .gated_clk  (clk_ram)
    );

    smr_sram_256x256 u_ram (
        .clk  (clk_ram),
        .ce   (ram_ce),
        .we   ((clearing | write) & ~rst),
        .addr (engine_active ? engine_addr : probe_addr),
        .wdata({slot_out[1], spill_out, slot_out[0][125:0]}),
        .rdata(rdata)
    );

    always_ff @(posedge clk_command) begin
        if (rst) begin
            state <= IDLE;
            phase <= HOME;
            pend <= PEND_INSERT;
            home_free <= 1'b0;
            clearing <= 1'b1;
            clear_row <= 8'd0;
            cmd_done <= 1'b0;
            cmd_dropped <= 1'b0;
            cmd_missed <= 1'b0;
        end else begin
            cmd_done <= finish;
            cmd_dropped <= dropped;
            cmd_missed <= missed;

            if (clearing) begin
                clear_row <= clear_row + 8'd1;
                if (clear_row == 8'd255) begin
                    clearing <= 1'b0;
                end
            end

            case (state)
                IDLE: begin
                    if (cmd_valid) begin
                        state <= READ;
                        phase <= HOME;
                    end
                end
                READ: begin
                    state <= DATA;
                end
                default: begin
                    if (finish) begin
                        state <= IDLE;
                    end else if (write_next) begin
                        state <= READ;
                        phase <= HOME_AGAIN;
                        pend <= found ? PEND_LOWER : PEND_RAISE;
                    end else if (go_next) begin
                        phase <= NEXT;
                        home_free <= free;
                    end else begin
                        phase <= HOME_AGAIN;
                        pend <= PEND_INSERT;
                    end
                end
            endcase
        end
    end

    assign clear_done = clearing & (clear_row == 8'd255);

    // surfel of the matched slot
    logic [26:0] here_offsets;
    logic [47:0] here_normal;
    logic [11:0] here_dist;

    assign here_offsets = match[0] ? rdata[32 +: 27] : rdata[160 +: 27];
    assign here_normal = match[0] ? rdata[64 +: 48] : rdata[192 +: 48];

    // axis distance to a surfel of the probed key, which is |offset - point| in the point's own
    // voxel, 512 + (offset - point) in the voxel above and 512 - (offset - point) in the one below
    function automatic logic [9:0] axis_distance(input logic voxel, input logic [8:0] point, input logic [8:0] offset);
        logic [9:0] up;
        logic [9:0] down;
        up = {1'b0, offset} - {1'b0, point};
        down = {1'b0, point} - {1'b0, offset};
        if (voxel) begin
            return up[9] ? down : up;
        end
        return point[8] ? {~up[9], up[8:0]} : {~down[9], down[8:0]};
    endfunction

    // distances of both slots beside the tag compare
    logic [11:0] slot_dist [2];

    for (genvar slot = 0; slot < 2; slot++) begin : g_dist
        logic [9:0] dx;
        logic [9:0] dy;
        logic [9:0] dz;

        assign dx = axis_distance(read_x_voxel, read_offsets[8:0], rdata[128*slot + 32 +: 9]);
        assign dy = axis_distance(read_y_voxel, read_offsets[17:9], rdata[128*slot + 41 +: 9]);
        assign dz = axis_distance(~read_b, read_offsets[26:18], rdata[128*slot + 50 +: 9]);
        assign slot_dist[slot] = {2'b00, dx} + {2'b00, dy} + {2'b00, dz};
    end

    assign here_dist = (slot_dist[0] & {12{match[0]}}) | (slot_dist[1] & {12{~match[0]}});

    // surfel found by each probe, at most one because a key is stored once
    logic [1:0] near_found;
    logic [10:0] near_kz [2];
    logic [26:0] near_offsets [2];
    logic [47:0] near_normal [2];
    logic [11:0] near_dist [2];
    logic [1:0] load;

    for (genvar probe = 0; probe < 2; probe++) begin : g_near
        assign load[probe] = read_valid & (read_b == 1'(probe)) & (~read_next_row | found_here);
    end

    always_ff @(posedge clk_near) begin
        if (rst) begin
            near_found <= 2'b00;
        end else begin
            near_found[0] <= load[0] ? found_here : near_found[0];
            near_found[1] <= load[1] ? found_here : near_found[1] & ~read_first;
        end
    end

    always_ff @(posedge clk_near) begin
        for (int probe = 0; probe < 2; probe++) begin
            if (load[probe] & read_macro) begin
                near_kz[probe] <= read_kz;
                near_offsets[probe] <= here_offsets;
                near_normal[probe] <= here_normal;
                near_dist[probe] <= here_dist;
            end
        end
    end

    // nearer of a and b (a on a tie), written to the entry in the cycle after the last read,
    // when the hit head takes it from here instead
    logic pick_b;

    assign pick_b = near_found[1] & (~near_found[0] | (near_dist[1] < near_dist[0]));
    assign result_word = pick_b ? {near_dist[1], near_normal[1], near_offsets[1], near_kz[1], 1'b1}
                                : {near_dist[0], near_normal[0], near_offsets[0], near_kz[0], near_found[0]};

    // read in its data cycle
    always_ff @(posedge clk_read) begin
        if (rst) begin
            read_valid <= 1'b0;
            read_slot <= '0;
        end else begin
            read_valid <= reissue | go_b | start;
            if (~reissue & ~go_b) begin
                read_slot <= start_slot;
            end
        end
    end

    always_ff @(posedge clk_read) begin
        read_macro <= probe_ce;
        read_first <= ~reissue & ~go_b;
        read_next_row <= reissue;
        if (~reissue) begin
            read_b <= go_b;
            read_then_b <= ~go_b & head_b_ok;
            read_kz <= go_b ? pend_kz : head_a_kz;
            read_row_next <= go_b ? pend_row_next : head_a_row + 8'd1;
        end
        if (~reissue & ~go_b) begin
            read_offsets <= head_offsets;
            read_x_voxel <= head_x_voxel;
            read_y_voxel <= head_y_voxel;
        end
    end

    // probe b of the started point
    always_ff @(posedge clk_pend) begin
        pend_kz <= head_b_kz;
        pend_row <= head_b_row;
        pend_row_next <= head_b_row + 8'd1;
    end

    // pointers, counts and credit
    assign held_next = held + COUNT_BITS'(probe_valid) - COUNT_BITS'(hit_pop);

    always_ff @(posedge clk_unit) begin
        if (rst) begin
            held <= '0;
            waiting <= '0;
            write_slot <= DEPTH'(1);
            start_slot <= DEPTH'(1);
            hit_slot <= DEPTH'(1);
            done <= '0;
            commit_valid <= 1'b0;
            commit_slot <= '0;
            room <= 1'b1;
        end else begin
            held <= held_next;
            waiting <= waiting + COUNT_BITS'(probe_valid) - COUNT_BITS'(start);
            if (probe_valid) begin
                write_slot <= {write_slot[DEPTH-2:0], write_slot[DEPTH-1]};
            end
            if (start) begin
                start_slot <= {start_slot[DEPTH-2:0], start_slot[DEPTH-1]};
            end
            if (hit_pop) begin
                hit_slot <= {hit_slot[DEPTH-2:0], hit_slot[DEPTH-1]};
            end
            done <= (done | (read_slot & {DEPTH{last}})) & ~(hit_slot & {DEPTH{hit_pop}});
            commit_valid <= last;
            commit_slot <= read_slot;
            room <= (32'(held_next) + TRANSIT) <= DEPTH;
        end
    end

    // every key of this bank has the same low x and y bits
    always_ff @(posedge clk_unit) begin
        if (probe_valid) begin
            bank_bits <= {a_key[11], a_key[0]};
        end
    end

    // hit queue head
    logic [23:0] hit_common;
    logic [RESULT_BITS-1:0] hit_word;
    logic [10:0] hit_kz;
    logic [26:0] hit_offsets;
    logic [11:0] hit_dist_short;

    always_comb begin
        hit_common = '0;
        hit_word = '0;
        for (int slot = 0; slot < DEPTH; slot++) begin
            hit_common = hit_common | (entry_common[slot] & {24{hit_slot[slot]}});
            hit_word = hit_word | (entry_word[slot] & {RESULT_BITS{hit_slot[slot]}});
        end
        if (commit_valid & (|(commit_slot & hit_slot))) begin
            hit_word = result_word;
        end
    end

    assign hit_valid = |(done & hit_slot);
    assign hit_tag = hit_common[23:20];
    assign {hit_dist_short, hit_normal, hit_offsets, hit_kz, hit_found} = hit_word;
    assign hit_dist = {11'd0, hit_dist_short};
    assign hit_centroid = {hit_kz, hit_offsets[26:18],
                           hit_common[19:10], bank_bits[1], hit_offsets[17:9],
                           hit_common[9:0], bank_bits[0], hit_offsets[8:0]};

`ifndef SYNTHESIS
    // armed from the first reset, as a random start state can break them
    logic reset_seen = 1'b0;

    always_ff @(posedge clk) begin
        reset_seen <= reset_seen | rst;
    end

    always_ff @(posedge clk) begin
        if (!rst && reset_seen) begin
            assert (!(probe_valid && held == COUNT_BITS'(DEPTH) && !hit_pop));
            assert (!(hit_pop && !hit_valid));
            assert (!(engine_active && (probe_valid || held != '0)));
            assert (!(cmd_valid && engine_active));
            assert (state != 2'd3);
            assert (!(state == DATA && !(finish || write_next || go_next || back_home)));
            assert (!(at_again && pend == PEND_INSERT && !free));
            assert (!(at_again && pend == PEND_LOWER && spill_zero));
            assert (!(at_again && pend == PEND_RAISE && spill == 2'd2));
            assert (!(start && waiting == '0));
            // no access meets a stopped macro clock
            assert (!(ram_ce && !ram_gate_enable));
            if (probe_valid) begin
                assert (b_key[21:0] == a_key[21:0]);
                assert (a_key[32:22] == probe_point[59:49]);
                assert (!probe_x_voxel || a_key[10:0] == probe_point[19:9]);
                assert (!probe_y_voxel || a_key[21:11] == probe_point[39:29]);
                assert (!(b_ok && !a_ok));
                assert (held == '0 || {a_key[11], a_key[0]} == bank_bits);
            end
        end
    end
`endif

endmodule
