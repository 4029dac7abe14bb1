// ============================================================================
// slvt_unknown_cell.v  netlist with a cell from no kit
// ============================================================================
module slvt_unknown_cell (a, y);
  input a;
  output y;
  wire n1;
  INVx1_ASAP7_75t_L u_inv (.A(a), .Y(n1));
  INV_X1 u_foreign (.A(n1), .ZN(y));
endmodule
