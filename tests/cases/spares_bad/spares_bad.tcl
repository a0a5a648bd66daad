# =============================================================================
# spares_bad.tcl    Layout with one spare removed and one resized
# =============================================================================

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

set removed [lindex [lsort [lmap inst [$block getInsts] {
  expr {[string match spare_g05_*_nand2_2 [$inst getName]] ? [$inst getName] : [continue]}
}]] 0]
set resized [lindex [lsort [lmap inst [$block getInsts] {
  expr {[string match spare_g12_*_inv_1 [$inst getName]] ? [$inst getName] : [continue]}
}]] 0]

# Both are dont_touch, as the flow leaves them
foreach name [list $removed $resized] {
  set inst [$block findInst $name]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
    }
  }
}
odb::dbInst_destroy [$block findInst $removed]
[$block findInst $resized] swapMaster [[ord::get_db] findMaster INVx3_ASAP7_75t_R]
puts "spares_bad: $removed removed, $resized resized to INVx3"

write_db $::env(BAD_DB)
