module smr_voxel (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,
    input  logic         in_valid,
    input  logic [59:0]  in_point,
    input  logic [3:0]   in_tag,
    output logic         probe_valid,
    output logic [59:0]  probe_point,
    output logic [3:0]   probe_tag,
    output logic [131:0] probe_a_key,
    output logic [31:0]  probe_a_row,
    output logic [3:0]   probe_a_ok,
    output logic [131:0] probe_b_key,
    output logic [31:0]  probe_b_row,
    output logic [3:0]   probe_b_ok
);

    logic clk_unit;
    logic clk_data;

    // clock gates
    smr_clock_gate u_gate_unit (
        .clk        (clk),
        .enable     (rst | in_valid | probe_valid),
        .test_enable(scan_en),
        .gated_clk  (clk_unit)
    );

    smr_clock_gate u_gate_data (
        .clk        (clk_unit),
        .enable     (rst | in_valid),
        .test_enable(scan_en),
        .gated_clk  (clk_data)
    );

    // voxel and neighbour on each axis
    logic [10:0] voxel [3];
    logic [10:0] neighbour [3];
    logic        neighbour_ok [3];

    for (genvar axis = 0; axis < 3; axis++) begin : g_axis
        logic upper;

        assign upper = in_point[20*axis + 8];
        assign voxel[axis] = in_point[20*axis + 9 +: 11];
        assign neighbour[axis] = upper ? voxel[axis] + 11'd1 : voxel[axis] - 11'd1;
        assign neighbour_ok[axis] = upper ? voxel[axis] != 11'h3ff : voxel[axis] != 11'h400;
    end

    // x and y choices by bank bit
    logic [10:0] x_choice [2];
    logic [10:0] y_choice [2];
    logic        x_ok [2];
    logic        y_ok [2];

    for (genvar parity = 0; parity < 2; parity++) begin : g_parity
        logic x_voxel;
        logic y_voxel;

        assign x_voxel = voxel[0][0] == 1'(parity);
        assign y_voxel = voxel[1][0] == 1'(parity);
        assign x_choice[parity] = x_voxel ? voxel[0] : neighbour[0];
        assign y_choice[parity] = y_voxel ? voxel[1] : neighbour[1];
        assign x_ok[parity] = x_voxel | neighbour_ok[0];
        assign y_ok[parity] = y_voxel | neighbour_ok[1];
    end

    // keys and rows of each bank
    logic [32:0] a_key [4];
    logic [32:0] b_key [4];
    logic [7:0]  a_row [4];
    logic [7:0]  b_row [4];
    logic [3:0]  a_ok;
    logic [3:0]  b_ok;

    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
        assign a_key[bank] = {voxel[2], y_choice[bank / 2], x_choice[bank % 2]};
        assign b_key[bank] = {neighbour[2], y_choice[bank / 2], x_choice[bank % 2]};
        assign a_ok[bank] = x_ok[bank % 2] & y_ok[bank / 2];
        assign b_ok[bank] = a_ok[bank] & neighbour_ok[2];

        smr_row_hash u_hash_a (
            .key(a_key[bank]),
            .row(a_row[bank])
        );

        smr_row_hash u_hash_b (
            .key(b_key[bank]),
            .row(b_row[bank])
        );
    end

    // output registers
    logic [10:0] x_key [2];
    logic [10:0] y_key [2];
    logic [10:0] z_key [2];

    always_ff @(posedge clk_unit) begin
        if (rst) begin
            probe_valid <= 1'b0;
        end else begin
            probe_valid <= in_valid;
        end
    end

    always_ff @(posedge clk_data) begin
        probe_point <= in_point;
        probe_tag <= in_tag;
        x_key <= x_choice;
        y_key <= y_choice;
        z_key[0] <= voxel[2];
        z_key[1] <= neighbour[2];
        probe_a_ok <= a_ok;
        probe_b_ok <= b_ok;
        for (int bank = 0; bank < 4; bank++) begin
            probe_a_row[8*bank +: 8] <= a_row[bank];
            probe_b_row[8*bank +: 8] <= b_row[bank];
        end
    end

    for (genvar bank = 0; bank < 4; bank++) begin : g_key
        assign probe_a_key[33*bank +: 33] = {z_key[0], y_key[bank / 2], x_key[bank % 2]};
        assign probe_b_key[33*bank +: 33] = {z_key[1], y_key[bank / 2], x_key[bank % 2]};
    end

endmodule
