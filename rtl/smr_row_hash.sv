module smr_row_hash (
    input  logic [32:0] key,
    output logic [7:0]  row
);

    logic [10:0] kx;
    logic [10:0] ky;
    logic [10:0] kz;

    assign {kz, ky, kx} = key;

    assign row[7] = kx[8] ^ ky[1] ^ kz[3] ^ kx[10];
    assign row[6] = kx[7] ^ ky[2] ^ kz[2] ^ kx[9];
    assign row[5] = kx[6] ^ ky[3] ^ kz[1] ^ ky[10];
    assign row[4] = kx[5] ^ ky[4] ^ kz[0] ^ ky[9] ^ kz[10];
    assign row[3] = kx[4] ^ ky[5] ^ kz[0] ^ kz[7] ^ kz[9];
    assign row[2] = kx[3] ^ ky[6] ^ kz[1] ^ kz[6] ^ kz[8];
    assign row[1] = kx[2] ^ ky[7] ^ kz[2] ^ kz[5];
    assign row[0] = kx[1] ^ ky[8] ^ kz[3] ^ kz[4];

    // the bank bits kx[0] and ky[0] take no part in the row
    logic unused_bank_bits;
    assign unused_bank_bits = kx[0] ^ ky[0];

endmodule
