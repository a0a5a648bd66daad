# =============================================================================
# ll_port_crossings.sdc    Crossings between asynchronous functional clocks
# =============================================================================

# phy_hi and phy_lo meet only at the legs' synchronizers ahead of the mux.
# Behind it the link domain runs on link_hi or link_lo. Pairs with core_clk
# take the core period, the faster one in every grade, and the rest take
# phy_hi's 1000 ps.
set crossings [subst {
  core_clk link_hi  $ll_core_period   link_hi core_clk  $ll_core_period
  core_clk link_lo  $ll_core_period   link_lo core_clk  $ll_core_period
  core_clk apb_clk  $ll_core_period   apb_clk core_clk  $ll_core_period
  link_hi  apb_clk  1000              apb_clk link_hi   1000
  link_lo  apb_clk  1000              apb_clk link_lo   1000
  phy_hi   phy_lo   1000              phy_lo  phy_hi    1000
}]
foreach {launch capture bound} $crossings {
  # Asynchronous crossing (Gray pointer, handshake, synchronized pulse,
  # quasi-static setting or mux select): bounded to one fast period, so that
  # the bits of a word land within one capture cycle of each other
  set_max_delay $bound -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
  # Asynchronous crossing: no hold relation between the two clocks
  set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}
