# =============================================================================
# cts_pre.tcl    Clock wires on M5, macro clock pins set aside
# =============================================================================

# The platform's clock wire estimate (51 ohm/um) is far above M5's, where the
# trees are routed
set_wire_rc -clock -layer M5

# The tree builder would put the macros on a tree of their own, clocked well
# ahead of the registers. Their clock pins are taken off and hung on their
# domain's register tree once it is built.
set ::ll_macro_clocks {}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin in {wclk rclk} && [$iterm getNet] ne "NULL"} {
      lappend ::ll_macro_clocks [list [$inst getName] $pin [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}
puts "clock tree: [llength $::ll_macro_clocks] macro clock pins set aside"
