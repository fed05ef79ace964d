module smr_map_mgr (
    input  logic          clk,
    input  logic          rst,
    input  logic          scan_en,
    input  logic          map_valid,
    input  logic [127:0]  map_data,
    output logic          map_ready,
    input  logic          core_rst_req,
    input  logic          hold,
    input  logic [1023:0] mm_rdata,
    output logic [3:0]    mm_active,
    output logic [3:0]    mm_ce,
    output logic [3:0]    mm_we,
    output logic [7:0]    mm_addr,
    output logic [255:0]  mm_wdata,
    output logic          map_clearing,
    output logic          map_busy,
    output logic          map_clear_done,
    output logic          insert_dropped,
    output logic          delete_missed
);

    localparam logic [2:0] IDLE = 3'd0;
    localparam logic [2:0] READ = 3'd1;
    localparam logic [2:0] CAPTURE = 3'd2;
    localparam logic [2:0] EVAL = 3'd3;
    localparam logic [2:0] WRITE = 3'd4;

    localparam logic [1:0] HOME = 2'd0;
    localparam logic [1:0] NEXT = 2'd1;
    localparam logic [1:0] HOME_AGAIN = 2'd2;

    localparam logic [1:0] PEND_NONE = 2'd0;
    localparam logic [1:0] PEND_INSERT = 2'd1;
    localparam logic [1:0] PEND_RAISE = 2'd2;
    localparam logic [1:0] PEND_LOWER = 2'd3;

    localparam logic [1:0] SLOT_KEEP = 2'd0;
    localparam logic [1:0] SLOT_FILL = 2'd1;
    localparam logic [1:0] SLOT_ZERO = 2'd2;

    localparam logic [1:0] SPILL_KEEP = 2'd0;
    localparam logic [1:0] SPILL_RAISE = 2'd1;
    localparam logic [1:0] SPILL_LOWER = 2'd2;
    localparam logic [1:0] SPILL_ZERO = 2'd3;

    logic clk_unit;
    logic clk_port;
    logic clk_command;
    logic clk_word;

    logic ready;
    logic port_valid;
    logic [108:0] port_command;
    logic command_valid;
    logic [108:0] command;
    logic landing;
    logic move;
    logic finish;

    logic [2:0] state;
    logic [1:0] phase;
    logic [1:0] pend;
    logic home_free;
    logic clearing;
    logic [7:0] addr;
    logic [3:0] access_ce;
    logic [3:0] access_we;
    logic [3:0] active;
    logic [1:0] slot_mode [2];
    logic [1:0] spill_mode;
    logic [255:0] word;

    // clock gates
    smr_clock_gate u_gate_unit (
        .clk        (clk),
        .enable     (rst | clearing | map_clear_done | port_valid | command_valid | (state != IDLE)
                     | insert_dropped | delete_missed),
        .test_enable(scan_en),
        .gated_clk  (clk_unit)
    );

    smr_clock_gate u_gate_port (
        .clk        (clk),
        .enable     (rst | ready),
        .test_enable(scan_en),
        .gated_clk  (clk_port)
    );

    smr_clock_gate u_gate_command (
        .clk        (clk_unit),
        .enable     (rst | (port_valid & ~command_valid)),
        .test_enable(scan_en),
        .gated_clk  (clk_command)
    );

    smr_clock_gate u_gate_word (
        .clk        (clk_unit),
        .enable     (rst | (state == CAPTURE)),
        .test_enable(scan_en),
        .gated_clk  (clk_word)
    );

    // stream port: the port register takes every word while ready, and
    // holds one that arrives while the command register is still busy
    logic port_held;

    assign map_ready = ready & ~core_rst_req & ~rst;
    assign landing = map_valid & map_ready;
    assign move = port_valid & ~command_valid;
    assign port_held = ready | (port_valid & command_valid);

    always_ff @(posedge clk) begin
        if (rst) begin
            ready <= 1'b0;
            port_valid <= 1'b0;
        end else begin
            ready <= ~hold & ~clearing & ~((command_valid | port_valid) & port_held);
            port_valid <= landing | (port_valid & command_valid);
        end
    end

    always_ff @(posedge clk_port) begin
        port_command <= {map_data[127], map_data[107:0]};
    end

    always_ff @(posedge clk_command) begin
        command <= port_command;
    end

    // command fields
    logic [19:0] cx;
    logic [19:0] cy;
    logic [19:0] cz;
    logic [47:0] normal;
    logic remove;
    logic [32:0] key;
    logic [30:0] key_tag;
    logic [1:0] bank;
    logic [3:0] bank_select;
    logic [7:0] home;
    logic [127:0] surfel;

    assign {remove, normal, cz, cy, cx} = command;
    assign key = {cz[19:9], cy[19:9], cx[19:9]};
    assign key_tag = {cz[19:9], cy[19:10], cx[19:10]};
    assign bank = {cy[9], cx[9]};
    assign bank_select = 4'b0001 << bank;
    assign surfel = {16'd0, normal, 5'd0, cz[8:0], cy[8:0], cx[8:0], key_tag, 1'b1};

    smr_row_hash u_hash (
        .key(key),
        .row(home)
    );

    // word of the row read last
    logic [1:0] match;
    logic found;
    logic found_slot;
    logic free;
    logic free_slot;
    logic [1:0] spill;

    for (genvar slot = 0; slot < 2; slot++) begin : g_match
        assign match[slot] = word[128*slot] & (word[128*slot + 1 +: 31] == key_tag);
    end

    assign found = |match;
    assign found_slot = ~match[0];
    assign free = ~word[0] | ~word[128];
    assign free_slot = word[0];
    assign spill = word[127:126];

    always_ff @(posedge clk_word) begin
        word <= mm_rdata[256*bank +: 256];
    end

    // write data, each slot kept, filled or zeroed
    logic [127:0] slot_out [2];
    logic [1:0] spill_out;

    for (genvar slot = 0; slot < 2; slot++) begin : g_slot
        always_comb begin
            case (slot_mode[slot])
                SLOT_KEEP: slot_out[slot] = word[128*slot +: 128];
                SLOT_FILL: slot_out[slot] = surfel;
                default:   slot_out[slot] = '0;
            endcase
        end
    end

    always_comb begin
        case (spill_mode)
            SPILL_KEEP:  spill_out = spill;
            SPILL_RAISE: spill_out = spill + 2'd1;
            SPILL_LOWER: spill_out = spill - 2'd1;
            default:     spill_out = 2'd0;
        endcase
    end

    assign mm_wdata = {slot_out[1], spill_out, slot_out[0][125:0]};
    assign mm_ce = {4{clearing & ~rst}} | access_ce;
    assign mm_we = {4{clearing & ~rst}} | access_we;
    assign mm_addr = addr;
    assign mm_active = {4{clearing}} | active;
    assign map_clearing = clearing;
    assign map_busy = (state != IDLE) | command_valid | port_valid;

    // command sequence
    logic dropped;
    logic missed;

    always_comb begin
        finish = 1'b0;
        dropped = 1'b0;
        missed = 1'b0;
        if (state == EVAL) begin
            case (phase)
                HOME:    missed = ~found & remove & (spill == 2'd0);
                NEXT:    begin
                    missed = ~found & remove;
                    dropped = ~found & ~remove & ~home_free & ~free;
                end
                default: ;
            endcase
            finish = missed | dropped;
        end
        if (state == WRITE) begin
            finish = ~((phase == NEXT) & (pend != PEND_NONE));
        end
    end

    always_ff @(posedge clk_unit) begin
        if (rst) begin
            state <= IDLE;
            phase <= HOME;
            pend <= PEND_NONE;
            clearing <= 1'b1;
            addr <= 8'd0;
            access_ce <= 4'd0;
            access_we <= 4'd0;
            active <= 4'd0;
            slot_mode[0] <= SLOT_ZERO;
            slot_mode[1] <= SLOT_ZERO;
            spill_mode <= SPILL_ZERO;
            command_valid <= 1'b0;
            map_clear_done <= 1'b0;
            insert_dropped <= 1'b0;
            delete_missed <= 1'b0;
        end else begin
            map_clear_done <= clearing & (addr == 8'd255);
            insert_dropped <= dropped;
            delete_missed <= missed;
            command_valid <= (command_valid & ~finish) | move;

            if (clearing) begin
                addr <= addr + 8'd1;
                if (addr == 8'd255) begin
                    clearing <= 1'b0;
                end
            end

            if (finish) begin
                state <= IDLE;
                access_ce <= 4'd0;
                access_we <= 4'd0;
                active <= 4'd0;
            end else begin
                case (state)
                    IDLE: begin
                        if (command_valid & ~clearing) begin
                            state <= READ;
                            phase <= HOME;
                            pend <= PEND_NONE;
                            addr <= home;
                            access_ce <= bank_select;
                            active <= bank_select;
                        end
                    end
                    READ: begin
                        state <= CAPTURE;
                        access_ce <= 4'd0;
                    end
                    CAPTURE: begin
                        state <= EVAL;
                    end
                    EVAL: begin
                        access_ce <= bank_select;
                        slot_mode[0] <= SLOT_KEEP;
                        slot_mode[1] <= SLOT_KEEP;
                        spill_mode <= SPILL_KEEP;
                        if (phase == HOME_AGAIN) begin
                            state <= WRITE;
                            access_we <= bank_select;
                            case (pend)
                                PEND_INSERT: slot_mode[free_slot] <= SLOT_FILL;
                                PEND_RAISE:  spill_mode <= SPILL_RAISE;
                                default:     spill_mode <= SPILL_LOWER;
                            endcase
                        end else if (found) begin
                            state <= WRITE;
                            access_we <= bank_select;
                            slot_mode[found_slot] <= remove ? SLOT_ZERO : SLOT_FILL;
                            pend <= (phase == NEXT) & remove ? PEND_LOWER : PEND_NONE;
                        end else if (phase == HOME) begin
                            if ((spill == 2'd0) & free) begin
                                state <= WRITE;
                                access_we <= bank_select;
                                slot_mode[free_slot] <= SLOT_FILL;
                            end else begin
                                state <= READ;
                                phase <= NEXT;
                                addr <= addr + 8'd1;
                                home_free <= free;
                            end
                        end else if (home_free) begin
                            state <= READ;
                            phase <= HOME_AGAIN;
                            pend <= PEND_INSERT;
                            addr <= home;
                        end else begin
                            state <= WRITE;
                            access_we <= bank_select;
                            slot_mode[free_slot] <= SLOT_FILL;
                            pend <= PEND_RAISE;
                        end
                    end
                    WRITE: begin
                        state <= READ;
                        phase <= HOME_AGAIN;
                        addr <= home;
                        access_we <= 4'd0;
                    end
                    default: begin
                        state <= IDLE;
                    end
                endcase
            end
        end
    end

    // ignored command bits
    logic unused_fields;
    assign unused_fields = ^map_data[126:108];

    always_ff @(posedge clk) begin
        if (!rst) begin
            assert (!(landing && port_valid && command_valid));
            assert (!(state == EVAL && phase == HOME_AGAIN && pend == PEND_INSERT && !free));
            assert (!(state == EVAL && phase == HOME_AGAIN && pend == PEND_LOWER && spill == 2'd0));
            assert (!(state == EVAL && phase == HOME_AGAIN && pend == PEND_RAISE && spill == 2'd2));
            assert (!(state != IDLE && clearing));
        end
    end

endmodule
