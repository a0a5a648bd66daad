// =============================================================================
// vt_share_slvt_heavy.v    Netlist with too many SLVT cells
// =============================================================================

module slvt_heavy (input a, input b, output y, output z);
  wire n1;
  NAND2xp5_ASAP7_75t_SL u1 (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u2 (.A(n1), .Y(y));
  INVx1_ASAP7_75t_R u3 (.A(n1), .Y(z));
  TAPCELL_ASAP7_75t_R u4 ();
endmodule
