# =============================================================================
# ll_port_interfaces.sdc    Port budgets of the full and reduced modes
# =============================================================================

# Budgets count from the mean clock arrival at the port registers, so the
# tree's insertion delay stays inside the block on both sides
source /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# PHY, against the link clock of the mode (phy_hi or phy_lo behind the mux)
# -----------------------------------------------------------------------------

set phy_inputs  [get_ports {phy_rx_flit[*] phy_rx_vld}]
set phy_outputs [get_ports {phy_tx_flit[*] phy_tx_vld}]
set phy_timing  [at_mean_arrival $phy_clock]

set_input_delay  {*}$phy_timing -max $phy_input_max   $phy_inputs
set_input_delay  {*}$phy_timing -min 0                $phy_inputs
set_output_delay {*}$phy_timing -max $phy_output_max  $phy_outputs
set_output_delay {*}$phy_timing -min -40              $phy_outputs

# -----------------------------------------------------------------------------
# Fabric, against core_clk
# -----------------------------------------------------------------------------

set fabric_inputs  [get_ports {fab_tx_vld fab_tx_hdr[*] fab_tx_dat[*] fab_rx_rdy fab_rx_crd[*]}]
set fabric_outputs [get_ports {fab_tx_rdy fab_tx_crd[*] fab_rx_vld fab_rx_hdr[*] fab_rx_dat[*]}]
set fabric_timing  [at_mean_arrival core_clk]

set_input_delay  {*}$fabric_timing -max 500 $fabric_inputs
set_input_delay  {*}$fabric_timing -min 0   $fabric_inputs
set_output_delay {*}$fabric_timing -max 550 $fabric_outputs
set_output_delay {*}$fabric_timing -min 0   $fabric_outputs

# -----------------------------------------------------------------------------
# APB, against apb_clk
# -----------------------------------------------------------------------------

set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]
set apb_timing  [at_mean_arrival apb_clk]

set_input_delay  {*}$apb_timing -max 4000 $apb_inputs
set_input_delay  {*}$apb_timing -min 0    $apb_inputs
set_output_delay {*}$apb_timing -max 4000 $apb_outputs
set_output_delay {*}$apb_timing -min 0    $apb_outputs

# -----------------------------------------------------------------------------
# Asynchronous inputs
# -----------------------------------------------------------------------------

set async_inputs [get_ports {phy_link_up rst_core_n rst_phy_n rst_apb_n}]

# Link-up and the resets are synchronized inside: bounded to one core period
# from the pin, with no hold relation to any clock
set_max_delay $ll_core_period -from $async_inputs
set_false_path -hold -from $async_inputs

# The raw resets also gate the valid, ready and credit outputs. The timer
# counts an output's own delay into such a bound, so each interface's bound
# is one core period on chip plus its output budget.
set resets [get_ports {rst_core_n rst_phy_n rst_apb_n}]
# Raw reset to the PHY outputs, one core period on chip
set_max_delay [expr {$ll_core_period + $phy_output_max}] -from $resets -to $phy_outputs
# Raw reset to the fabric outputs, one core period on chip
set_max_delay [expr {$ll_core_period + 550}] -from $resets -to $fabric_outputs
# Raw reset to the APB outputs, one core period on chip
set_max_delay [expr {$ll_core_period + 4000}] -from $resets -to $apb_outputs

# -----------------------------------------------------------------------------
# Test ports
# -----------------------------------------------------------------------------

# With scan_en low the chains carry no function: scan_in is held low, and
# scan_out, which shows the last flop of its chain, is only bounded; shift
# times both
set_case_analysis 0 [get_ports {scan_in[*]}]
# scan_out is bounded to one core period from its flop
set_max_delay $ll_core_period -to [get_ports {scan_out[*]}]
