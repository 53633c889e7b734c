// New revision of the small block as synthesis writes it: r1 also loads a & sel
module eco_case (clk, rst_n, scan_en, scan_in, a, b, sel, y, scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input scan_in;
 input a;
 input b;
 input sel;
 output y;
 output scan_out;

 wire n1;
 wire n2;
 wire n5;
 wire q0n;
 wire tie_low;

 AND2x2_ASAP7_75t_R g1 (.A(a), .B(b), .Y(n1));
 DFFHQNx1_ASAP7_75t_R \r0$_DFF_P_  (.CLK(clk), .D(n1), .QN(q0n));
 XOR2x2_ASAP7_75t_R g2 (.A(q0n), .B(sel), .Y(n2));
 AO32x1_ASAP7_75t_R g5 (.A1(rst_n), .A2(a), .A3(sel), .B1(rst_n), .B2(n2), .Y(n5));
 DFFHQNx1_ASAP7_75t_R \r1$_SDFF_PP0_  (.CLK(clk), .D(n5), .QN(y));
 TIELOx1_ASAP7_75t_L tie0 (.L(tie_low));
 BUFx2_ASAP7_75t_R scan_tie (.A(tie_low), .Y(scan_out));
endmodule
