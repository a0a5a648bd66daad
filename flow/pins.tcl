# =============================================================================
# pins.tcl    Port sides by interface
# =============================================================================

# PHY on the west edge and fabric on the east, receive lane in the north half
# and transmit lane in the south half; clocks of each side in the middle. APB
# on the north edge, test and resets on the south.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set height [expr {double([[$block getDieArea] dy]) / $dbu}]
set middle [expr {$height / 2}]

proc edge_range {edge from to} {
  format "%s:%.2f-%.2f" $edge $from $to
}

set_io_pin_constraint -region [edge_range left  $middle $height] -pin_names [get_ports {phy_rx_*}]
set_io_pin_constraint -region [edge_range left  0 $middle]       -pin_names [get_ports {phy_tx_*}]
set_io_pin_constraint -region [edge_range left  [expr {$middle - 8}] [expr {$middle + 8}]] \
  -pin_names [get_ports {phy_hi phy_lo phy_link_up phy_rate_sel}]

set_io_pin_constraint -region [edge_range right $middle $height] -pin_names [get_ports {fab_rx_*}]
set_io_pin_constraint -region [edge_range right 0 $middle]       -pin_names [get_ports {fab_tx_*}]
set_io_pin_constraint -region [edge_range right [expr {$middle - 4}] [expr {$middle + 4}]] \
  -pin_names [get_ports core_clk]

set_io_pin_constraint -region top:*    -pin_names [get_ports {apb_*}]

# scan_clk enters beside core_clk, since the core tree is the deepest and
# sets the latest shift arrival; the other scan legs have time to spare
set_io_pin_constraint -region [edge_range right [expr {$middle + 4}] [expr {$middle + 8}]] \
  -pin_names [get_ports scan_clk]
set_io_pin_constraint -region bottom:* -pin_names [get_ports {scan_in* scan_out* scan_en scan_mode rst_*}]

# A grade that drops into a released floorplan places every signal pin where
# that layout has it; the pin placer leaves placed pins alone
if {[info exists ::env(LL_PINS_FILE)] && $::env(LL_PINS_FILE) ne ""} {
  source $::env(LL_PINS_FILE)
}
