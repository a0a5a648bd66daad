// =============================================================================
// link_clock_rtl.sv    Link clock at the RTL glitch-free mux output
// =============================================================================

module link_clock_tap (
  output logic clk
);

  assign clk = bench.dut.u_clkgen.clk_link;

endmodule
