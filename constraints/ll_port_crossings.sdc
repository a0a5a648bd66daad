# =============================================================================
# ll_port_crossings.sdc    Crossings between asynchronous functional clocks
# =============================================================================

# phy_hi and phy_lo meet only at the legs' synchronizers ahead of the mux.
# Behind it the link domain runs on link_hi or link_lo.
set crossings {
  core_clk link_hi   link_hi core_clk
  core_clk link_lo   link_lo core_clk
  core_clk apb_clk   apb_clk core_clk
  link_hi  apb_clk   apb_clk link_hi
  link_lo  apb_clk   apb_clk link_lo
  phy_hi   phy_lo    phy_lo  phy_hi
}
foreach {launch capture} $crossings {
  # Asynchronous crossing (Gray pointer, handshake, synchronized pulse,
  # quasi-static setting or mux select): bounded to one fast period, so that
  # the bits of a word land within one capture cycle of each other
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
  # Asynchronous crossing: no hold relation between the two clocks
  set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}
