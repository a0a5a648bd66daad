# =============================================================================
# ll_port_full.sdc    Full-rate mode, PHY on phy_hi
# =============================================================================

# Times in ps, capacitance in fF
source constraints/ll_port_clocks.sdc
source constraints/ll_port_link_clocks.sdc

# Full rate: functional clocks on every root, phy_hi leg selected
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports phy_rate_sel]

source constraints/ll_port_environment.sdc

set phy_clock      link_hi
set phy_input_max  450
set phy_output_max 400
source constraints/ll_port_interfaces.sdc
source constraints/ll_port_crossings.sdc
