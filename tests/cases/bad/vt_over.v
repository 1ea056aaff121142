// ============================================================================
// vt_over.v  Netlist with 40% SLVT instances once tap and fill are left out
// ============================================================================

module sltx(a, b, clk, y);
  input a;
  input b;
  input clk;
  output y;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire n5;
  wire n6;
  wire n7;
  wire n8;

  BUFx2_ASAP7_75t_SL input1 (.A(a), .Y(n1));
  BUFx2_ASAP7_75t_SL input2 (.A(b), .Y(n2));
  NAND2xp5_ASAP7_75t_SL u_nand (.A(n1), .B(n2), .Y(n3));
  INVx1_ASAP7_75t_R u_inv (.A(n3), .Y(n4));
  XOR2xp5_ASAP7_75t_L u_xor (.A(n4), .B(n1), .Y(n5));
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(n5), .QN(n6));
  INVx1_ASAP7_75t_L u_inv_q (.A(n6), .Y(n7));
  AND2x2_ASAP7_75t_R u_and (.A(n7), .B(n2), .Y(n8));
  BUFx2_ASAP7_75t_SL output1 (.A(n8), .Y(y));
  TIELOx1_ASAP7_75t_R u_tie (.L());
  TAPCELL_ASAP7_75t_R TAP_0 ();
  TAPCELL_ASAP7_75t_R TAP_1 ();
  FILLERxp5_ASAP7_75t_R FILLER_0 ();
  DECAPx2_ASAP7_75t_R DECAP_0 ();

endmodule
