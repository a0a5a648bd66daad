# =============================================================================
# write_netlist.tcl    Verilog netlist of a placed database
# =============================================================================

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_db $::env(CHECK_DB)

# Physical cells have no function
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(CHECK_NETLIST)
