module top (clk, data, ready);
 input clk;
 input [1:0] data;
 output ready;

 part u_part (.clk(clk),
    .data({data[1],
    data[0]}),
    .ready(ready));
endmodule
