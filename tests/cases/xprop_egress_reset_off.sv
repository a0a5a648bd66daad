// =============================================================================
// xprop_egress_reset_off.sv    Receive egress unit left out of reset
// =============================================================================

// Its core reset never asserts, so fab_rx_vld keeps its unknown start.
module xprop_egress_reset_off;

  xprop_tb check ();

  initial begin
    force check.dut.u_rx_egress.core_rst = 1'b0;
  end

endmodule
