module part (clk, data, ready);
 input clk;
 input [1:0] data;
 output ready;

 wire n0;
 wire n2;

 BUFx2_ASAP7_75t_R input0 (.A(data[0]),
    .Y(n0));
 AND2x2_ASAP7_75t_R gate (.A(n0),
    .B(data[1]),
    .Y(n2));
 DFFHQNx1_ASAP7_75t_R flop (.CLK(clk),
    .D(n2),
    .QN(ready));
endmodule
