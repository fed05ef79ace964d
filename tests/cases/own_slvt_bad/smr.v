module smr (data,
    result);
 input [3:0] data;
 output [3:0] result;

 INVx1_ASAP7_75t_SL u_first (.A(data[0]),
    .Y(result[0]));
 INVx1_ASAP7_75t_SL u_second (.A(data[1]),
    .Y(result[1]));
 INVx1_ASAP7_75t_L u_third (.A(data[2]),
    .Y(result[2]));
 INVx1_ASAP7_75t_R u_fourth (.A(data[3]),
    .Y(result[3]));
 TAPCELL_ASAP7_75t_R TAP_0 ();
 TAPCELL_ASAP7_75t_R TAP_1 ();
endmodule
