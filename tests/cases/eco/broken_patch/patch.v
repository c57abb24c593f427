// ============================================================================
// patch.v : patch of the small case with u_gate made an OR
// ============================================================================
module eco_patch (
    in_0, in_1, in_2, in_3, out_0, out_1);
  input in_0;
  input in_1;
  input in_2;
  input in_3;
  output out_0;
  output out_1;
  OR2x2_ASAP7_75t_L \u_gate  (.A(in_1), .B(in_2), .Y(out_0));
  AND2x2_ASAP7_75t_L \u_pick  (.A(in_0), .B(in_3), .Y(out_1));
endmodule
