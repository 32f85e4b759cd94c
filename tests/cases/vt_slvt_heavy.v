// Four of ten logic cells are SLVT, above the specification's 35%. The tap and the filler
// must not be counted, or the share would read 33%.
module slvt_heavy (clk, a, b, y, z);
 input clk;
 input a;
 input b;
 output y;
 output z;

 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;
 wire n6;
 wire n7;
 wire n8;

 TAPCELL_ASAP7_75t_R tap_1 ();
 FILLERxp5_ASAP7_75t_R fill_1 ();
 INVx1_ASAP7_75t_R u1 (.A(a), .Y(n1));
 INVx1_ASAP7_75t_R u2 (.A(b), .Y(n2));
 NAND2xp5_ASAP7_75t_R u3 (.A(n1), .B(n2), .Y(n3));
 NOR2xp33_ASAP7_75t_L u4 (.A(n1), .B(n3), .Y(n4));
 AND2x2_ASAP7_75t_L u5 (.A(n3), .B(n4), .Y(n5));
 BUFx2_ASAP7_75t_R u6 (.A(n5), .Y(n6));
 NAND2xp5_ASAP7_75t_SL u7 (.A(n6), .B(n2), .Y(n7));
 INVx2_ASAP7_75t_SL u8 (.A(n7), .Y(n8));
 BUFx4_ASAP7_75t_SL u9 (.A(n8), .Y(y));
 DFFHQNx1_ASAP7_75t_SL u10 (.CLK(clk), .D(n8), .QN(z));
endmodule
