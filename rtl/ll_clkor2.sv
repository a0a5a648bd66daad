// =============================================================================
// ll_clkor2.sv    Clock OR cell wrapper
// =============================================================================

module ll_clkor2 (
  input  logic clk0,
  input  logic clk1,
  output logic clk_out
);

  OR2x2_ASAP7_75t_R u_or2 (
    .A(clk0),
    .B(clk1),
    .Y(clk_out)
  );

endmodule
