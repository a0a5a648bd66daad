# =============================================================================
# ll_port_link_clocks.sdc    Link clocks behind the glitch-free mux
# =============================================================================

# Each PHY clock passes its scan mux and its leg's clock gate, whose enable
# is the leg's select; the gate's own setup and hold are the clock-gating
# checks on both selects. The two legs meet at the OR that drives clk_link.
set hi_leg [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" {u_clkgen?u_hi_gate?*}] -filter "direction == output"]
set lo_leg [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" {u_clkgen?u_lo_gate?*}] -filter "direction == output"]

# link_hi is phy_hi as it leaves its leg's gate, so that it can be told
# apart behind the mux from the same clock at the leg's own synchronizer
create_generated_clock -name link_hi -source [get_ports phy_hi] -master_clock phy_hi -divide_by 1 -combinational $hi_leg
# link_lo is phy_lo as it leaves its leg's gate, likewise
create_generated_clock -name link_lo -source [get_ports phy_lo] -master_clock phy_lo -divide_by 1 -combinational $lo_leg

# Only one leg passes its clock at a time, so the two never meet at a link
# register. The legs' synchronizers ahead of the mux stay a bounded crossing.
set_clock_groups -logically_exclusive -group link_hi -group link_lo

set_clock_uncertainty -setup 30 [get_clocks link_hi]
set_clock_uncertainty -setup 43 [get_clocks link_lo]
set_clock_uncertainty -hold  10 [get_clocks {link_hi link_lo}]
