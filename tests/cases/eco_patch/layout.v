// Layout netlist of a small block: scan flops, a hold buffer, reset gating and one spare gate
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
 wire n3;
 wire n3_hold;
 wire q0n;
 wire se_buf;
 wire tie_low;
 wire spare_y;

 BUFx2_ASAP7_75t_R se_buffer (.A(scan_en), .Y(se_buf));
 AND2x2_ASAP7_75t_R g1 (.A(a), .B(b), .Y(n1));
 SDFHx1_ASAP7_75t_R \r0$_DFF_P_  (.CLK(clk), .D(n1), .SE(se_buf), .SI(scan_in), .QN(q0n));
 XOR2x2_ASAP7_75t_R g2 (.A(q0n), .B(sel), .Y(n2));
 AND2x2_ASAP7_75t_R g3 (.A(rst_n), .B(n2), .Y(n3));
 BUFx2_ASAP7_75t_R hold1 (.A(n3), .Y(n3_hold));
 SDFHx1_ASAP7_75t_R \r1$_SDFF_PP0_  (.CLK(clk), .D(n3_hold), .SE(se_buf), .SI(q0n), .QN(y));
 BUFx2_ASAP7_75t_R scan_buffer (.A(y), .Y(scan_out));
 TIELOx1_ASAP7_75t_L tie0 (.L(tie_low));
 AO21x1_ASAP7_75t_L spare_ao21 (.A1(tie_low), .A2(tie_low), .B(tie_low), .Y(spare_y));
endmodule
