# =============================================================================
# ll_port_shift.sdc    Scan shift, scan_clk on every root
# =============================================================================

# Times in ps, capacitance in fF
source constraints/ll_port_period.sdc

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------

create_clock -name scan_clk -period 10000.000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold   10 [get_clocks scan_clk]

# Shift: the scan muxes put scan_clk on all four roots and the chains shift
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/ll_port_environment.sdc

# -----------------------------------------------------------------------------
# Every port against scan_clk
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set scan_timing [at_mean_arrival scan_clk]

set shift_inputs [get_ports {
  scan_in[*] phy_rx_flit[*] phy_rx_vld
  fab_tx_vld fab_tx_hdr[*] fab_tx_dat[*] fab_rx_rdy fab_rx_crd[*]
  apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]
}]
set_input_delay  {*}$scan_timing -max 4000 $shift_inputs
set_input_delay  {*}$scan_timing -min 0    $shift_inputs
set_output_delay {*}$scan_timing -max 4000 [all_outputs]
set_output_delay {*}$scan_timing -min 0    [all_outputs]

# -----------------------------------------------------------------------------
# Asynchronous inputs
# -----------------------------------------------------------------------------

set async_inputs [get_ports {rst_core_n rst_phy_n rst_apb_n phy_link_up phy_rate_sel}]

# The raw resets, link-up and the rate select stay asynchronous in shift:
# the resets still reach the synchronizers and the clock-mux control flops,
# which the falling edge clocks. They are bounded to one core period from
# the pin, with no hold relation to scan_clk.
set_max_delay $ll_core_period -from $async_inputs
set_false_path -hold -from $async_inputs

# The raw resets also gate the valid, ready and credit outputs. The timer
# counts an output's own delay into such a bound, so the bound is one core
# period on chip plus the 4 ns output budget.
set_max_delay [expr {$ll_core_period + 4000}] -from [get_ports {rst_core_n rst_phy_n rst_apb_n}] -to [all_outputs]
