# =============================================================================
# ll_port_period.sdc    Core period of the speed grade
# =============================================================================

# Times in ps. The 1.0 GHz grade reads 1000 ps. A faster grade's own files
# set ll_core_period before they source the mode files.
if {![info exists ll_core_period]} {
  set ll_core_period 1000.000
}
