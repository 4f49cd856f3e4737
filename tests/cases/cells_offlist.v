// Netlist with cells off the approved list
module cells_offlist (a, b, c, clk, y);
  input a;
  input b;
  input c;
  input clk;
  output y;
  wire n1;
  wire n2;
  wire n3;
  NAND2xp33_ASAP7_75t_R u_nand (.A(a), .B(b), .Y(n1));
  AOI31xp67_ASAP7_75t_L u_aoi (.A1(a), .A2(b), .A3(c), .B(n1), .Y(n2));
  DFFHQNx1_ASAP7_75t_SL u_flop (.CLK(clk), .D(n2), .QN(n3));
  INVx1_ASAP7_75t_SL u_inv (.A(n3), .Y(y));
endmodule
