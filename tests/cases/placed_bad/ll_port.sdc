# =============================================================================
# ll_port.sdc    Constraints that name a missing port and leave paths open
# =============================================================================

create_clock -name core_clk -period 1000 [get_ports core_clk]
set_input_delay 100 -clock core_clk [get_ports {fab_tx_vld fab_tx_valid}]
