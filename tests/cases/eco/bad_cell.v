// ============================================================================
// bad_cell.v : base.v with a cell that no library holds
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
  wire r0_late;
  wire mix;
  wire r1_qn;
  wire clk_leaf;

  BUFx4_ASAP7_75t_L clkbuf_0 (.A(clk), .Y(clk_leaf));
  AND2x9_ASAP7_75t_L u_and (.A(a), .B(b), .Y(and_ab));
  SDFHx1_ASAP7_75t_L \r0$_DFF_P_  (.CLK(clk_leaf), .D(and_ab), .SE(scan_en), .SI(scan_in), .QN(r0_qn));
  HB1xp67_ASAP7_75t_L hold_0 (.A(r0_qn), .Y(r0_late));
  XOR2x2_ASAP7_75t_L u_mix (.A(r0_late), .B(sel[0]), .Y(mix));
  SDFHx1_ASAP7_75t_L \r1$_DFF_P_  (.CLK(clk_leaf), .D(mix), .SE(scan_en), .SI(r0_qn), .QN(r1_qn));
  INVx1_ASAP7_75t_L u_out (.A(r1_qn), .Y(y));
  BUFx2_ASAP7_75t_L output_0 (.A(r1_qn), .Y(scan_out));
endmodule
