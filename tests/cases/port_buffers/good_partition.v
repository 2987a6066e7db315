module part (clk, data, ready);
 input clk;
 input [1:0] data;
 output ready;

 wire n0;
 wire n1;
 wire n2;
 wire clock;

 BUFx4_ASAP7_75t_R clkbuf (.A(clk),
    .Y(clock));
 BUFx2_ASAP7_75t_R input0 (.A(data[0]),
    .Y(n0));
 HB4xp67_ASAP7_75t_R hold1 (.A(data[1]),
    .Y(n1));
 AND2x2_ASAP7_75t_R gate (.A(n0),
    .B(n1),
    .Y(n2));
 BUFx2_ASAP7_75t_R output2 (.A(n2),
    .Y(ready));
endmodule
