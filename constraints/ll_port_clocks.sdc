# =============================================================================
# ll_port_clocks.sdc    Functional clocks at the ports
# =============================================================================

# Times in ps, capacitance in fF
source constraints/ll_port_period.sdc

# -----------------------------------------------------------------------------
# Clocks at the ports
# -----------------------------------------------------------------------------

create_clock -name core_clk -period $ll_core_period [get_ports core_clk]
create_clock -name phy_hi   -period  1000.000 [get_ports phy_hi]
create_clock -name phy_lo   -period  1428.571 [get_ports phy_lo]
create_clock -name apb_clk  -period 10000.000 [get_ports apb_clk]

# -----------------------------------------------------------------------------
# Uncertainty
# -----------------------------------------------------------------------------

set_clock_uncertainty -setup  30 [get_clocks {core_clk phy_hi}]
set_clock_uncertainty -setup  43 [get_clocks phy_lo]
set_clock_uncertainty -setup 300 [get_clocks apb_clk]
set_clock_uncertainty -hold   10 [get_clocks {core_clk phy_hi phy_lo apb_clk}]
