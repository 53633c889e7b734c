// Layout netlist of the same block whose r0 differs only while all 24 bits of x are 1, which random vectors miss
module eco_rare (clk, a, b, x, y);
 input clk;
 input a;
 input b;
 input [23:0] x;
 output y;

 wire q0;
 wire q1;
 wire q2;
 wire q3;
 wire q4;
 wire q5;
 wire h0;
 wire h1;
 wire all_n;
 wire d0;

 AND4x1_ASAP7_75t_R g_q0 (.A(x[0]), .B(x[1]), .C(x[2]), .D(x[3]), .Y(q0));
 AND4x1_ASAP7_75t_R g_q1 (.A(x[4]), .B(x[5]), .C(x[6]), .D(x[7]), .Y(q1));
 AND4x1_ASAP7_75t_R g_q2 (.A(x[8]), .B(x[9]), .C(x[10]), .D(x[11]), .Y(q2));
 AND4x1_ASAP7_75t_R g_q3 (.A(x[12]), .B(x[13]), .C(x[14]), .D(x[15]), .Y(q3));
 AND4x1_ASAP7_75t_R g_q4 (.A(x[16]), .B(x[17]), .C(x[18]), .D(x[19]), .Y(q4));
 AND4x1_ASAP7_75t_R g_q5 (.A(x[20]), .B(x[21]), .C(x[22]), .D(x[23]), .Y(q5));
 AND3x1_ASAP7_75t_R g_h0 (.A(q0), .B(q1), .C(q2), .Y(h0));
 AND3x1_ASAP7_75t_R g_h1 (.A(q3), .B(q4), .C(q5), .Y(h1));
 NAND2x1_ASAP7_75t_L g_all (.A(h0), .B(h1), .Y(all_n));
 AND3x1_ASAP7_75t_R g1 (.A(a), .B(b), .C(all_n), .Y(d0));
 DFFHQNx1_ASAP7_75t_R r0 (.CLK(clk), .D(d0), .QN(y));
endmodule
