module smr_transform #(
    parameter int ISSUE_INTERVAL = 2
) (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,
    input  logic         in_valid,
    input  logic [59:0]  in_point,
    input  logic [3:0]   in_tag,
    input  logic [143:0] pose_r,
    input  logic [59:0]  pose_t,
    output logic         out_valid,
    output logic [59:0]  out_point,
    output logic [3:0]   out_tag,
    output logic         saturated
);

    localparam int LATENCY = 3;

    // the sums carry 2^14 - 1, so rounding only needs a final increment
    localparam logic signed [37:0] BIAS = 38'sd16383;

    function automatic logic [20:0] round_clamp(input logic signed [37:0] biased);
        logic round_up;
        logic signed [22:0] rounded;
        round_up = &biased[14:0] & ~biased[37];
        rounded = biased[37:15] + {22'd0, round_up};
        if (rounded > 23'sd524287) begin
            return {1'b1, 20'h7ffff};
        end
        if (rounded < -23'sd524288) begin
            return {1'b1, 20'h80000};
        end
        return {1'b0, rounded[19:0]};
    endfunction

    logic [LATENCY-1:0] stage_valid;
    logic first_valid;
    logic second_valid;
    logic clk_unit;
    logic clk_first;
    logic clk_product;
    logic clk_second;
    logic clk_out;

    // clock gates
    smr_clock_gate u_gate_unit (
        .clk        (clk),
        .enable     (rst | in_valid | first_valid | second_valid | out_valid),
        .test_enable(scan_en),
        .gated_clk  (clk_unit)
    );

    smr_clock_gate u_gate_first (
        .clk        (clk_unit),
        .enable     (rst | in_valid),
        .test_enable(scan_en),
        .gated_clk  (clk_first)
    );

    smr_clock_gate u_gate_product (
        .clk        (clk_unit),
        .enable     (rst | in_valid | first_valid),
        .test_enable(scan_en),
        .gated_clk  (clk_product)
    );

    smr_clock_gate u_gate_second (
        .clk        (clk_unit),
        .enable     (rst | first_valid),
        .test_enable(scan_en),
        .gated_clk  (clk_second)
    );

    smr_clock_gate u_gate_out (
        .clk        (clk_unit),
        .enable     (rst | second_valid),
        .test_enable(scan_en),
        .gated_clk  (clk_out)
    );

    // pose terms
    logic signed [15:0] r00;
    logic signed [15:0] r01;
    logic signed [15:0] r02;
    logic signed [15:0] r10;
    logic signed [15:0] r11;
    logic signed [15:0] r12;
    logic signed [15:0] r20;
    logic signed [15:0] r21;
    logic signed [15:0] r22;

    assign r00 = pose_r[15:0];
    assign r01 = pose_r[31:16];
    assign r02 = pose_r[47:32];
    assign r10 = pose_r[63:48];
    assign r11 = pose_r[79:64];
    assign r12 = pose_r[95:80];
    assign r20 = pose_r[111:96];
    assign r21 = pose_r[127:112];
    assign r22 = pose_r[143:128];

    logic signed [19:0] in_x;
    logic signed [19:0] in_y;
    logic signed [19:0] in_z;
    logic signed [19:0] held_y;
    logic signed [19:0] held_z;
    logic [3:0] first_tag;

    assign in_x = in_point[19:0];
    assign in_y = in_point[39:20];
    assign in_z = in_point[59:40];

    always_ff @(posedge clk_first) begin
        held_y <= in_y;
        held_z <= in_z;
        first_tag <= in_tag;
    end

    // shared multipliers: x and y terms first, z terms and r21 second.
    // the first phase multiplies in_point as it arrives to keep the latency
    // at three, so in_point must come from a register loaded only with points.
    logic signed [15:0] mul_a [4];
    logic signed [19:0] mul_b [4];
    logic signed [35:0] product [4];
    logic signed [35:0] product_r20;

    // one copy of the phase for each multiplier, so the select is not late
    logic [3:0] second_phase;

    always_ff @(posedge clk_unit) begin
        if (rst) begin
            second_phase <= '0;
        end else begin
            second_phase <= {4{in_valid}};
        end
    end

    assign mul_a[0] = second_phase[0] ? r02 : r00;
    assign mul_b[0] = second_phase[0] ? held_z : in_x;
    assign mul_a[1] = second_phase[1] ? r12 : r01;
    assign mul_b[1] = second_phase[1] ? held_z : in_y;
    assign mul_a[2] = second_phase[2] ? r22 : r10;
    assign mul_b[2] = second_phase[2] ? held_z : in_x;
    assign mul_a[3] = second_phase[3] ? r21 : r11;
    assign mul_b[3] = second_phase[3] ? held_y : in_y;

    always_ff @(posedge clk_product) begin
        for (int m = 0; m < 4; m++) begin
            product[m] <= mul_a[m] * mul_b[m];
        end
    end

    always_ff @(posedge clk_first) begin
        product_r20 <= r20 * in_x;
    end

    // first-phase partial sums with translation and rounding bias
    logic signed [37:0] partial [3];
    logic [3:0] second_tag;

    always_ff @(posedge clk_second) begin
        partial[0] <= 38'(product[0]) + 38'(product[1]) + 38'($signed({pose_t[19:0], 15'd0})) + BIAS;
        partial[1] <= 38'(product[2]) + 38'(product[3]) + 38'($signed({pose_t[39:20], 15'd0})) + BIAS;
        partial[2] <= 38'(product_r20) + 38'($signed({pose_t[59:40], 15'd0})) + BIAS;
        second_tag <= first_tag;
    end

    // final sums, rounding and saturation
    logic [20:0] row [3];

    always_comb begin
        row[0] = round_clamp(partial[0] + 38'(product[0]));
        row[1] = round_clamp(partial[1] + 38'(product[1]));
        row[2] = round_clamp(partial[2] + 38'(product[2]) + 38'(product[3]));
    end

    always_ff @(posedge clk_out) begin
        out_point <= {row[2][19:0], row[1][19:0], row[0][19:0]};
        out_tag <= second_tag;
    end

    // stage valids
    always_ff @(posedge clk_unit) begin
        if (rst) begin
            stage_valid <= '0;
            saturated <= 1'b0;
        end else begin
            stage_valid <= {stage_valid[LATENCY-2:0], in_valid};
            saturated <= second_valid & (row[0][20] | row[1][20] | row[2][20]);
        end
    end

    assign first_valid = stage_valid[0];
    assign second_valid = stage_valid[1];
    assign out_valid = stage_valid[LATENCY-1];

    // points closer than the interval would meet in the shared multipliers
    always_ff @(posedge clk) begin
        if (!rst) begin
            assert (!(in_valid && first_valid));
            assert (!(ISSUE_INTERVAL > 2 && in_valid && second_valid));
        end
    end

endmodule
