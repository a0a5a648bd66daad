# =============================================================================
# feeds_again.tcl    Feed pins of a floorplan made again
# =============================================================================

foreach lef $::env(LL_LEFS) {
  read_lef $lef
}
read_db $::env(LL_DB)

set block [ord::get_db_block]
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  if {$bterm ne "NULL"} {
    foreach pin [$bterm getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
}
source $::env(LL_PORT_ROOT)/flow/pdn_feeds.tcl

if {[info exists ::env(LL_OUT_DB)]} {
  write_db $::env(LL_OUT_DB)
}
