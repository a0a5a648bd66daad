# =============================================================================
# views_missing_port.sdc    Hand-off constraints that name a missing port
# =============================================================================

create_clock -name core_clk -period 1000.0000 [get_ports {core_clk}]
set_propagated_clock [get_clocks {core_clk}]
set_input_delay 500.0000 -clock [get_clocks {core_clk}] -max [get_ports {fab_tx_vld}]
set_output_delay 550.0000 -clock [get_clocks {core_clk}] -max [get_ports {fab_rx_valid}]
