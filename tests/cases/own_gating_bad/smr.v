module smr (clk,
    axi_clk,
    enable,
    data,
    result);
 input clk;
 input axi_clk;
 input enable;
 input [3:0] data;
 output [3:0] result;

 wire gated_clk;
 wire buffered_clk;
 wire odd_clk;

 ICGx1_ASAP7_75t_R u_gate (.CLK(clk),
    .ENA(enable),
    .SE(1'b0),
    .GCLK(gated_clk));
 BUFx2_ASAP7_75t_R u_clock_buffer (.A(clk),
    .Y(buffered_clk));
 AND2x2_ASAP7_75t_R u_clock_and (.A(axi_clk),
    .B(enable),
    .Y(odd_clk));
 DFFHQNx1_ASAP7_75t_R \state[0]$_DFF_P_  (.CLK(gated_clk),
    .D(data[0]),
    .QN(result[0]));
 DFFHQNx1_ASAP7_75t_R \state[1]$_DFF_P_  (.CLK(buffered_clk),
    .D(data[1]),
    .QN(result[1]));
 DFFHQNx1_ASAP7_75t_R \state[2]$_DFF_P_  (.CLK(axi_clk),
    .D(data[2]),
    .QN(result[2]));
 DFFHQNx1_ASAP7_75t_R \state[3]$_DFF_P_  (.CLK(odd_clk),
    .D(data[3]),
    .QN(result[3]));
endmodule
