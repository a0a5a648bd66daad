# =============================================================================
# clocks.sdc    Clocks of the bad floorplan case
# =============================================================================

create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name phy_hi   -period 1000 [get_ports phy_hi]
create_clock -name phy_lo   -period 1429 [get_ports phy_lo]
create_clock -name apb_clk  -period 10000 [get_ports apb_clk]
