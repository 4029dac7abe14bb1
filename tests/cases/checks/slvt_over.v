// ============================================================================
// slvt_over.v  netlist with 3 of 5 cells in SLVT
// ============================================================================
module slvt_over (a, b, y);
  input a;
  input b;
  output y;
  wire n1, n2, n3, n4;
  INVx1_ASAP7_75t_SL u_inv0 (.A(a), .Y(n1));
  INVx1_ASAP7_75t_SL u_inv1 (.A(b), .Y(n2));
  NAND2xp5_ASAP7_75t_SL u_nand (.A(n1), .B(n2), .Y(n3));
  BUFx2_ASAP7_75t_L u_buf0 (.A(n3), .Y(n4));
  BUFx2_ASAP7_75t_L u_buf1 (.A(n4), .Y(y));
  TAPCELL_ASAP7_75t_L u_tap ();
  FILLER_ASAP7_75t_L u_fill ();
endmodule
