# =============================================================================
# ll_port_flow.sdc    Layout constraints, functional and shift together
# =============================================================================

# Times in ps, capacitance in fF. scan_mode, scan_en and phy_rate_sel stay
# free, so that placement, the tree and repair see the functional paths and
# the shift paths through the clock gates in one pass. The link domain runs
# on phy_hi and phy_lo themselves: a generated clock's latency mixes the
# corners of a session that holds two, which would mislead hold repair.
source constraints/ll_port_clocks.sdc

# -----------------------------------------------------------------------------
# Scan clock and clock muxes
# -----------------------------------------------------------------------------

create_clock -name scan_clk -period 10000.000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold   10 [get_clocks scan_clk]

# Only one leg of the glitch-free mux passes its clock at a time
set_clock_groups -logically_exclusive -group phy_hi -group phy_lo

# The scan muxes pass either scan_clk or the functional clock on each root
set_clock_groups -logically_exclusive -group scan_clk -group {core_clk phy_hi phy_lo apb_clk}

source constraints/ll_port_environment.sdc

# -----------------------------------------------------------------------------
# Port budgets, both PHY rates and shift
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set phy_inputs  [get_ports {phy_rx_flit[*] phy_rx_vld}]
set phy_outputs [get_ports {phy_tx_flit[*] phy_tx_vld}]
foreach {phy_clock input_max output_max} {phy_hi 450 400 phy_lo 630 560} {
  set phy_timing [at_mean_arrival $phy_clock]
  set_input_delay  {*}$phy_timing -max $input_max  -add_delay $phy_inputs
  set_input_delay  {*}$phy_timing -min 0           -add_delay $phy_inputs
  set_output_delay {*}$phy_timing -max $output_max -add_delay $phy_outputs
  set_output_delay {*}$phy_timing -min -40         -add_delay $phy_outputs
}

set fabric_inputs  [get_ports {fab_tx_vld fab_tx_hdr[*] fab_tx_dat[*] fab_rx_rdy fab_rx_crd[*]}]
set fabric_outputs [get_ports {fab_tx_rdy fab_tx_crd[*] fab_rx_vld fab_rx_hdr[*] fab_rx_dat[*]}]
set fabric_timing  [at_mean_arrival core_clk]
set_input_delay  {*}$fabric_timing -max 500 $fabric_inputs
set_input_delay  {*}$fabric_timing -min 0   $fabric_inputs
set_output_delay {*}$fabric_timing -max 550 $fabric_outputs
set_output_delay {*}$fabric_timing -min 0   $fabric_outputs

set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]
set apb_timing  [at_mean_arrival apb_clk]
set_input_delay  {*}$apb_timing -max 4000 $apb_inputs
set_input_delay  {*}$apb_timing -min 0    $apb_inputs
set_output_delay {*}$apb_timing -max 4000 $apb_outputs
set_output_delay {*}$apb_timing -min 0    $apb_outputs

# Shift, which also bounds the asynchronous inputs, the resets and the test
# controls here
set scan_timing [at_mean_arrival scan_clk]
set shift_inputs [get_ports {
  rst_core_n rst_phy_n rst_apb_n scan_mode scan_en scan_in[*]
  phy_rx_flit[*] phy_rx_vld phy_link_up phy_rate_sel
  fab_tx_vld fab_tx_hdr[*] fab_tx_dat[*] fab_rx_rdy fab_rx_crd[*]
  apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]
}]
set_input_delay  {*}$scan_timing -max 4000 -add_delay $shift_inputs
set_input_delay  {*}$scan_timing -min 0    -add_delay $shift_inputs
set_output_delay {*}$scan_timing -max 4000 -add_delay [all_outputs]
set_output_delay {*}$scan_timing -min 0    -add_delay [all_outputs]

set async_inputs [get_ports {rst_core_n rst_phy_n rst_apb_n phy_link_up phy_rate_sel}]
# The raw resets, link-up and the rate select are synchronized inside, and
# the resets also clear the clock-mux control flops, which the falling edge
# clocks; here they are timed against scan_clk for setup alone
set_false_path -hold -from $async_inputs

set scan_mux_selects [get_pins -of_objects [get_cells -filter "ref_name =~ AO22*" {u_clkgen?u_*_mux?*}] -filter "name == A2 || name == B2"]
# scan_mode stands still through a whole test. Where it selects a clock
# root, the timer would check it as a clock gate against scan_clk, so the
# select pins of the scan muxes pass no timing.
set_disable_timing $scan_mux_selects

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------

set crossings [subst {
  core_clk phy_hi   $ll_core_period   phy_hi  core_clk  $ll_core_period
  core_clk phy_lo   $ll_core_period   phy_lo  core_clk  $ll_core_period
  core_clk apb_clk  $ll_core_period   apb_clk core_clk  $ll_core_period
  phy_hi   apb_clk  1000              apb_clk phy_hi    1000
  phy_lo   apb_clk  1000              apb_clk phy_lo    1000
}]
foreach {launch capture bound} $crossings {
  # Asynchronous crossing: bounded to one fast period, as in the modes
  set_max_delay $bound -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
  # Asynchronous crossing: no hold relation between the two clocks
  set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}
