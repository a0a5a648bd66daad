# =============================================================================
# ll_port_1p1g_shift.sdc    Scan shift of the 1.1 GHz grade
# =============================================================================

# Times in ps. core_clk runs at 909 ps, and every other clock and port
# budget stays as in the 1.0 GHz grade.
set ll_core_period 909.000
source constraints/ll_port_shift.sdc
