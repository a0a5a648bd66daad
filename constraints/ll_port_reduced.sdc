# =============================================================================
# ll_port_reduced.sdc    Reduced-rate mode, PHY on phy_lo
# =============================================================================

# Times in ps, capacitance in fF
source constraints/ll_port_clocks.sdc
source constraints/ll_port_link_clocks.sdc

# Reduced rate: functional clocks on every root, phy_lo leg selected
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports phy_rate_sel]

source constraints/ll_port_environment.sdc

set phy_clock      link_lo
set phy_input_max  630
set phy_output_max 560
source constraints/ll_port_interfaces.sdc
source constraints/ll_port_crossings.sdc
