module smr_probe #(
    parameter int ISSUE_INTERVAL = 2
) (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,
    input  logic [3:0]   hit_valid,
    input  logic [15:0]  hit_tag,
    input  logic [3:0]   hit_found,
    input  logic [239:0] hit_centroid,
    input  logic [191:0] hit_normal,
    input  logic [91:0]  hit_dist,
    input  logic [1:0]   match_gate,
    output logic [3:0]   hit_pop,
    output logic         res_valid,
    output logic [3:0]   res_tag,
    output logic         res_found,
    output logic [59:0]  res_centroid,
    output logic [47:0]  res_normal
);

    localparam logic [1:0] GAP = 2'(ISSUE_INTERVAL - 1);

    logic clk_unit;
    logic clk_result;
    logic [1:0] pace;
    logic join_valid;
    logic pop;
    logic join_now;

    // clock gates
    smr_clock_gate u_gate_unit (
        .clk        (clk),
        .enable     (rst | (|hit_valid) | join_valid | pop | res_valid | (pace != 2'd0)),
        .test_enable(scan_en),
        .gated_clk  (clk_unit)
    );

    smr_clock_gate u_gate_result (
        .clk        (clk_unit),
        .enable     (rst | join_valid),
        .test_enable(scan_en),
        .gated_clk  (clk_result)
    );

    // join of the four heads, paced to one point an interval
    assign join_now = (&hit_valid) & (pace == 2'd0);
    assign hit_pop = {4{pop}};

    always_ff @(posedge clk_unit) begin
        if (rst) begin
            pace <= 2'd0;
            join_valid <= 1'b0;
            pop <= 1'b0;
            res_valid <= 1'b0;
        end else begin
            join_valid <= join_now;
            pop <= join_now;
            res_valid <= join_valid;
            if (join_now) begin
                pace <= GAP;
            end else if (pace != 2'd0) begin
                pace <= pace - 2'd1;
            end
        end
    end

    logic [3:0] join_tag;
    logic [3:0] join_found;
    logic [11:0] join_dist [4];

    always_ff @(posedge clk_unit) begin
        if (join_now) begin
            join_tag <= hit_tag[3:0];
            join_found <= hit_found;
            for (int bank = 0; bank < 4; bank++) begin
                join_dist[bank] <= hit_dist[23*bank +: 12];
            end
        end
    end

    // nearest of four, lower bank on a tie; the pairs across the halves are compared
    // beside the pairs within them, and the choice within each half picks the result
    logic pick_odd_low;
    logic pick_odd_high;
    logic found_low;
    logic found_high;
    logic [3:0] high_nearer;
    logic pick_high;
    logic [1:0] winner;

    assign pick_odd_low = join_found[1] & (~join_found[0] | (join_dist[1] < join_dist[0]));
    assign pick_odd_high = join_found[3] & (~join_found[2] | (join_dist[3] < join_dist[2]));
    assign found_low = join_found[0] | join_found[1];
    assign found_high = join_found[2] | join_found[3];
    assign high_nearer[0] = join_dist[2] < join_dist[0];
    assign high_nearer[1] = join_dist[2] < join_dist[1];
    assign high_nearer[2] = join_dist[3] < join_dist[0];
    assign high_nearer[3] = join_dist[3] < join_dist[1];
    assign pick_high = found_high & (~found_low | high_nearer[{pick_odd_high, pick_odd_low}]);
    assign winner = {pick_high, pick_high ? pick_odd_high : pick_odd_low};

    // correspondence gate, bank by bank: the nearest surfel lies below the bound exactly
    // when some found surfel does, so the winner's distance is never needed
    logic wide_gate;
    logic [3:0] join_near;

    assign wide_gate = |match_gate;

    for (genvar bank = 0; bank < 4; bank++) begin : g_gate
        assign join_near[bank] = join_found[bank]
                               & ~(wide_gate & (|join_dist[bank][11:9]))
                               & ~(match_gate[1] & join_dist[bank][8])
                               & ~(&match_gate & join_dist[bank][7]);
    end

    // the heads hold until hit_pop, so the surfel is taken from them a cycle after the join
    always_ff @(posedge clk_result) begin
        res_tag <= join_tag;
        res_found <= |join_near;
        res_centroid <= hit_centroid[60*winner +: 60];
        res_normal <= hit_normal[48*winner +: 48];
    end

`ifndef SYNTHESIS
    // armed from the first reset, as a random start state can break them
    logic reset_seen = 1'b0;

    always_ff @(posedge clk) begin
        reset_seen <= reset_seen | rst;
    end

    always_ff @(posedge clk) begin
        if (!rst && reset_seen) begin
            if (join_now) begin
                assert (hit_tag[7:4] == hit_tag[3:0]);
                assert (hit_tag[11:8] == hit_tag[3:0]);
                assert (hit_tag[15:12] == hit_tag[3:0]);
                for (int bank = 0; bank < 4; bank++) begin
                    assert (!hit_found[bank] || hit_dist[23*bank + 12 +: 11] == 11'd0);
                end
            end
            assert (!(pop && !(&hit_valid)));
        end
    end
`endif

endmodule
