// New revision of a small block: r0 takes a & b
module eco_rare (clk, a, b, x, y);
 input clk;
 input a;
 input b;
 input [23:0] x;
 output y;

 wire d0;

 AND2x2_ASAP7_75t_R g1 (.A(a), .B(b), .Y(d0));
 DFFHQNx1_ASAP7_75t_R r0 (.CLK(clk), .D(d0), .QN(y));
endmodule
