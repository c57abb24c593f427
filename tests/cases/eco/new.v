// ============================================================================
// new.v : the same block with a new register gating r1
// ============================================================================
module eco_case (clk, scan_en, scan_mode, scan_in, a, b, sel, y, scan_out);
  input clk;
  input scan_en;
  input scan_mode;
  input scan_in;
  input a;
  input b;
  input [1:0] sel;
  output y;
  output scan_out;

  wire and_ab;
  wire r0_qn;
  wire mix;
  wire gated;
  wire r1_qn;
  wire pick;
  wire r2_qn;

  AND2x2_ASAP7_75t_L u_and (.A(a), .B(b), .Y(and_ab));
  DFFHQNx1_ASAP7_75t_L \r0$_DFF_P_  (.CLK(clk), .D(and_ab), .QN(r0_qn));
  XOR2x2_ASAP7_75t_L u_mix (.A(r0_qn), .B(sel[0]), .Y(mix));
  AND2x2_ASAP7_75t_L u_gate (.A(mix), .B(r2_qn), .Y(gated));
  DFFHQNx1_ASAP7_75t_L \r1$_DFF_P_  (.CLK(clk), .D(gated), .QN(r1_qn));
  AND2x2_ASAP7_75t_L u_pick (.A(a), .B(sel[1]), .Y(pick));
  DFFHQNx1_ASAP7_75t_L \r2$_DFF_P_  (.CLK(clk), .D(pick), .QN(r2_qn));
  INVx1_ASAP7_75t_L u_out (.A(r1_qn), .Y(y));
  TIELOx1_ASAP7_75t_L u_tie (.L(scan_out));
endmodule
