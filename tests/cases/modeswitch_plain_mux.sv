// =============================================================================
// modeswitch_plain_mux.sv    Link clock through a plain select mux
// =============================================================================

// The select reaches the mux output at once, with no synchronizers and no
// gates, so the rate change cuts a phase of the running clock.
module modeswitch_plain_mux;

  modeswitch_tb check ();

  initial begin
    force check.bench.dut.u_clkgen.clk_link = check.bench.phy_rate_sel ? check.bench.phy_lo : check.bench.phy_hi;
  end

endmodule
